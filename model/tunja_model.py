"""Tunja-RTR reference model"""

# ports
PORT_LOCAL = 0
PORT_MESH_N = 1
PORT_MESH_E = 2
PORT_MESH_S = 3
PORT_MESH_W = 4
PORT_EXPRESS_N = 5
PORT_EXPRESS_E = 6
PORT_EXPRESS_S = 7
PORT_EXPRESS_W = 8

# classes
CLASS_MESH = 0
CLASS_EXPRESS = 1
CLASS_DETOUR_A = 2
CLASS_DETOUR_B = 3
NUM_CLASS = 4

# flit types
FLIT_BODY = 0
FLIT_HEAD = 1
FLIT_TAIL = 2
FLIT_SINGLE = 3

# sizes
COORD_MASK = 0x7F
NUM_GROUP = 64
EST_MAX = 4095
STAMP_MOD = 1 << 16
ESTIMATE_RESET = 2048
WEIGHT_RESET = 8
LFSR_TAPS = 0xB400
LFSR_SEED = 0xACE1

# sideband bit positions
SB_TYPE = 128
SB_VC = 130
SB_CLASS = 133
SB_PROBE = 135
SB_REPLY = 136
SB_DETOUR = 137

# head payload bit positions
HD_DEST_X = 0
HD_DEST_Y = 7
HD_GROUP = 14
PR_STAMP = 20
PR_SRC_X = 36
PR_SRC_Y = 43

MESH_LEFT = {
    PORT_MESH_E: PORT_MESH_N,
    PORT_MESH_N: PORT_MESH_W,
    PORT_MESH_W: PORT_MESH_S,
    PORT_MESH_S: PORT_MESH_E,
}
MESH_RIGHT = {turn: straight for straight, turn in MESH_LEFT.items()}


def link_enabled(mask, port):
    return not (mask >> (port - 1)) & 1


def mesh_output(x, y, dest_x, dest_y):
    if dest_x > x:
        return PORT_MESH_E
    if dest_x < x:
        return PORT_MESH_W
    if dest_y > y:
        return PORT_MESH_N
    if dest_y < y:
        return PORT_MESH_S
    return PORT_LOCAL


def escape_output(x, y, span, mask, dest_x, dest_y):
    """Dimension order over mesh and enabled express links."""
    dx = dest_x - x
    dy = dest_y - y
    if dx:
        port = PORT_EXPRESS_E if dx > 0 else PORT_EXPRESS_W
        if abs(dx) >= span and link_enabled(mask, port):
            return port
    elif dy:
        port = PORT_EXPRESS_N if dy > 0 else PORT_EXPRESS_S
        if abs(dy) >= span and link_enabled(mask, port):
            return port
    return mesh_output(x, y, dest_x, dest_y)


def detoured_output(x, y, dest_x, dest_y, path_class):
    """Mesh output of a head that has taken its detour hop."""
    dx = dest_x - x
    dy = dest_y - y

    # After a left hop (detour A) the path turns only right, after a right hop only left.
    if path_class == CLASS_DETOUR_A:
        y_first = dx * dy > 0
    elif path_class == CLASS_DETOUR_B:
        y_first = dx * dy < 0
    else:
        y_first = False
    if y_first:
        return PORT_MESH_N if dy > 0 else PORT_MESH_S
    return mesh_output(x, y, dest_x, dest_y)


def class_output(x, y, span, mask, dest_x, dest_y, path_class, detoured):
    """Return (class output, detour hop flag) for one head."""
    mesh = mesh_output(x, y, dest_x, dest_y)

    if detoured:
        return detoured_output(x, y, dest_x, dest_y, path_class), False

    if path_class == CLASS_EXPRESS:
        return escape_output(x, y, span, mask, dest_x, dest_y), False

    if path_class in (CLASS_DETOUR_A, CLASS_DETOUR_B) and mesh != PORT_LOCAL:
        turn = MESH_LEFT if path_class == CLASS_DETOUR_A else MESH_RIGHT
        port = turn[mesh]
        if link_enabled(mask, port):
            return port, True

    return mesh, False


def route(x, y, span, mask, dest_x, dest_y, path_class, detoured):
    """Return (class output, escape output, detour hop flag)."""
    port, hop = class_output(x, y, span, mask, dest_x, dest_y, path_class, detoured)
    return port, escape_output(x, y, span, mask, dest_x, dest_y), hop


def queue_metadata(x, y, span, mask, dest_x, dest_y, group):
    """Injection queue metadata word for a head without the detoured bit."""
    escape = escape_output(x, y, span, mask, dest_x, dest_y)
    word = escape
    hops = 0
    for c in range(NUM_CLASS):
        port, hop = class_output(x, y, span, mask, dest_x, dest_y, c, False)
        word |= port << (4 + 4 * c)
        if c == CLASS_DETOUR_A and hop:
            hops |= 1
        if c == CLASS_DETOUR_B and hop:
            hops |= 2
    return word | hops << 20 | (group & 0x3F) << 22


# load balancer arithmetic

def round_trip(stamp, now):
    return min((now - stamp) % STAMP_MOD, EST_MAX)


def update_estimate(estimate, trip):
    # Python floor division rounds toward minus infinity, as the spec asks.
    result = estimate + (trip - estimate) // 8
    assert 0 <= result <= EST_MAX
    return result


def weights(estimates, class_enable):
    enabled = [e for c, e in enumerate(estimates) if (class_enable >> c) & 1]
    best = max(min(enabled, default=EST_MAX), 1)
    shift = max(0, best.bit_length() - 4)
    return [min(15, max(0, 2 * best - e) >> shift) for e in estimates]


class LoadBalancer:
    """Estimates and weights of every group after initialization."""

    def __init__(self, class_enable=0xF):
        self.class_enable = class_enable
        self.estimate = [[ESTIMATE_RESET] * NUM_CLASS for _ in range(NUM_GROUP)]
        self.weight = [[WEIGHT_RESET] * NUM_CLASS for _ in range(NUM_GROUP)]

    def reply(self, group, path_class, stamp, now):
        trip = round_trip(stamp, now)
        row = self.estimate[group]
        row[path_class] = update_estimate(row[path_class], trip)
        self.weight[group] = weights(row, self.class_enable)
        return trip


# class draw

def lfsr_next(state):
    if state & 1:
        return (state >> 1) ^ LFSR_TAPS
    return state >> 1


def lfsr_sequence(count, state=LFSR_SEED):
    values = []
    for _ in range(count):
        values.append(state)
        state = lfsr_next(state)
    return values


def draw_value(lfsr, lane):
    if lane == 0:
        return lfsr & 0x3FFF
    return (lfsr >> 2) & 0x3FFF


def draw_class(weight_row, class_enable, lfsr, lane):
    masked = [w if (class_enable >> c) & 1 else 0 for c, w in enumerate(weight_row)]
    total = sum(masked)
    if total == 0:
        return next((c for c in range(NUM_CLASS) if (class_enable >> c) & 1), CLASS_MESH)
    scaled = (draw_value(lfsr, lane) * total) >> 14
    running = 0
    for c, w in enumerate(masked):
        running += w
        if scaled < running:
            return c
    raise AssertionError("draw fell past the weight sum")


# flits

def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def put(value, lsb, width):
    return (value & ((1 << width) - 1)) << lsb


def head_flit(flit_type, vc, path_class, dest_x, dest_y, group,
              probe=False, reply=False, detoured=False, data=0):
    flit = put(dest_x, HD_DEST_X, 7) | put(dest_y, HD_DEST_Y, 7) | put(group, HD_GROUP, 6)
    flit |= put(data, 20, 108)
    flit |= put(flit_type, SB_TYPE, 2) | put(vc, SB_VC, 3) | put(path_class, SB_CLASS, 2)
    flit |= put(int(probe), SB_PROBE, 1) | put(int(reply), SB_REPLY, 1)
    flit |= put(int(detoured), SB_DETOUR, 1)
    return flit


def probe_flit(path_class, target_x, target_y, group, stamp, src_x, src_y, vc=0):
    data = put(stamp, PR_STAMP - 20, 16) | put(src_x, PR_SRC_X - 20, 7) | put(src_y, PR_SRC_Y - 20, 7)
    return head_flit(FLIT_SINGLE, vc, path_class, target_x, target_y, group,
                     probe=True, data=data)


def decode(flit):
    return {
        "type": field(flit, SB_TYPE, 2),
        "vc": field(flit, SB_VC, 3),
        "class": field(flit, SB_CLASS, 2),
        "probe": field(flit, SB_PROBE, 1),
        "reply": field(flit, SB_REPLY, 1),
        "detoured": field(flit, SB_DETOUR, 1),
        "reserved": field(flit, 138, 6),
        "dest_x": field(flit, HD_DEST_X, 7),
        "dest_y": field(flit, HD_DEST_Y, 7),
        "group": field(flit, HD_GROUP, 6),
        "stamp": field(flit, PR_STAMP, 16),
        "src_x": field(flit, PR_SRC_X, 7),
        "src_y": field(flit, PR_SRC_Y, 7),
    }


def turnaround(flit):
    """Reply to a probe: swap destination and source, set reply."""
    p = decode(flit)
    assert p["probe"] and not p["reply"]
    keep = flit & ~(put(-1, HD_DEST_X, 14) | put(-1, PR_SRC_X, 14)
                    | put(1, SB_REPLY, 1) | put(1, SB_DETOUR, 1))
    # Clear detoured so that the reply takes its own detour hop on the way back.
    return (keep | put(p["src_x"], HD_DEST_X, 7) | put(p["src_y"], HD_DEST_Y, 7)
            | put(p["dest_x"], PR_SRC_X, 7) | put(p["dest_y"], PR_SRC_Y, 7)
            | put(1, SB_REPLY, 1))


def forward(flit, out_vc, detour_hop):
    """Sideband rewrite of a flit that leaves through the switch register."""
    flit = (flit & ~put(7, SB_VC, 3)) | put(out_vc, SB_VC, 3)
    if detour_hop:
        flit |= put(1, SB_DETOUR, 1)
    return flit


# registers

def register_map():
    """Address -> (name, access, reset value from the register table)."""
    regs = {
        0x000: ("ID", "RO", 0x54520001),
        0x004: ("COORD", "RW", 0),
        0x008: ("EXPRESS_SPAN", "RW", 4),
        0x00C: ("PROBE_INTERVAL", "RW", 0),
        0x010: ("CLASS_ENABLE", "RW", 0xF),
        0x014: ("LINK_DISABLE", "RW", 0),
        0x018: ("STATUS", "RO", 0),
        0x01C: ("PROBE_DROPS", "RO", 0),
    }
    for p in range(9):
        regs[0x040 + 4 * p] = (f"FLITS_OUT[{p}]", "RO", 0)
    for g in range(NUM_GROUP):
        regs[0x100 + 4 * g] = (f"PROBE_TARGET[{g}]", "RW", 0)
    pair = ESTIMATE_RESET | ESTIMATE_RESET << 16
    for g in range(NUM_GROUP):
        regs[0x200 + 8 * g] = (f"ESTIMATE[{g}]", "RO", pair)
        regs[0x204 + 8 * g] = (f"ESTIMATE[{g}]+4", "RO", pair)
        regs[0x600 + 8 * g] = (f"WEIGHT[{g}]", "RO", WEIGHT_RESET | WEIGHT_RESET << 16)
        regs[0x604 + 8 * g] = (f"WEIGHT[{g}]+4", "RO", WEIGHT_RESET | WEIGHT_RESET << 16)
    return regs


def register_writable_mask(name):
    masks = {
        "COORD": 0x7F7F,
        "EXPRESS_SPAN": 0xF,
        "PROBE_INTERVAL": 0xFFFF,
        "CLASS_ENABLE": 0xF,
        "LINK_DISABLE": 0xFF,
    }
    if name.startswith("PROBE_TARGET"):
        return 0x7F7F
    return masks.get(name, 0)
