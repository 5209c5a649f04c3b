-- Tunja-RTR escape VC routing

const
  SIZE: 3;
  -- EXPRESS_SPAN of every router, and the span that the express links are wired for
  SPAN: 2;
  WIRED_SPAN: 2;
  VC_DEPTH: 1;
  NUM_PACKET: 5;
  LENGTH: 2;
  RANK_EJECT: 2 * SIZE;

  PORT_LOCAL: 0;
  PORT_NORTH: 1;
  PORT_EAST: 2;
  PORT_SOUTH: 3;
  PORT_WEST: 4;

  KIND_MESH: 0;
  KIND_EXPRESS: 1;

type
  Coord: 0..SIZE-1;
  PortId: 0..4;
  LinkPort: 1..4;
  Kind: 0..1;
  PacketId: 0..NUM_PACKET-1;
  SeqId: 0..LENGTH-1;
  FlitCount: 0..LENGTH;
  Rank: 0..RANK_EJECT;

  Hop: record
    port: PortId;
    kind: Kind;
  end;

  Entry: record
    packet: PacketId;
    seq: SeqId;
    express: boolean;
  end;

  Channel: record
    count: 0..VC_DEPTH;
    entry: array [0..VC_DEPTH-1] of Entry;
    owned: boolean;
    owner: PacketId;
  end;

  PacketState: record
    injected: FlitCount;
    delivered: FlitCount;
    express: boolean;
    rank: Rank;
    moved: boolean;
  end;

var
  channel: array [Coord] of array [Coord] of array [LinkPort] of array [Kind] of Channel;
  packet: array [PacketId] of PacketState;

-- traffic

-- Packets 0 to 3 go once round the square of routers (0, 0) to (1, 1), each
-- turning at a different corner. Packet 4 crosses the grid on express or mesh
-- links, and with its south express link closed meets packet 1 on its last hop.
function SourceX(p: PacketId): Coord;
begin
  switch p
    case 0, 3: return 0;
    case 1, 2: return 1;
    else return 2;
  end;
end;

function SourceY(p: PacketId): Coord;
begin
  switch p
    case 0, 1: return 1;
    case 2, 3: return 0;
    else return 2;
  end;
end;

function DestX(p: PacketId): Coord;
begin
  switch p
    case 0, 3: return 1;
    else return 0;
  end;
end;

function DestY(p: PacketId): Coord;
begin
  switch p
    case 0, 1, 4: return 0;
    else return 1;
  end;
end;

-- topology

function StepX(port: LinkPort): -1..1;
begin
  switch port
    case PORT_EAST: return 1;
    case PORT_WEST: return -1;
    else return 0;
  end;
end;

function StepY(port: LinkPort): -1..1;
begin
  switch port
    case PORT_NORTH: return 1;
    case PORT_SOUTH: return -1;
    else return 0;
  end;
end;

function Length(kind: Kind): 1..WIRED_SPAN;
begin
  if kind = KIND_EXPRESS then
    return WIRED_SPAN;
  end;
  return 1;
end;

function HasChannel(x: Coord; y: Coord; port: LinkPort; kind: Kind): boolean;
var to_x: -WIRED_SPAN..SIZE+WIRED_SPAN;
    to_y: -WIRED_SPAN..SIZE+WIRED_SPAN;
begin
  to_x := x + Length(kind) * StepX(port);
  to_y := y + Length(kind) * StepY(port);
  return to_x >= 0 & to_x < SIZE & to_y >= 0 & to_y < SIZE;
end;

-- Rank of a channel in the order of the deadlock proof, cut to this grid.
function ChannelRank(x: Coord; y: Coord; port: LinkPort): Rank;
begin
  switch port
    case PORT_EAST: return x;
    case PORT_WEST: return SIZE - 1 - x;
    case PORT_NORTH: return SIZE + y;
    else return 2 * SIZE - 1 - y;
  end;
end;

-- escape output, with the express link of this hop open or closed
function Escape(x: Coord; y: Coord; p: PacketId; express: boolean): Hop;
var hop: Hop;
    dx: -SIZE..SIZE;
    dy: -SIZE..SIZE;
begin
  dx := DestX(p) - x;
  dy := DestY(p) - y;
  hop.kind := KIND_MESH;
  if dx > 0 then
    hop.port := PORT_EAST;
  elsif dx < 0 then
    hop.port := PORT_WEST;
  elsif dy > 0 then
    hop.port := PORT_NORTH;
  elsif dy < 0 then
    hop.port := PORT_SOUTH;
  else
    hop.port := PORT_LOCAL;
  end;

  if dx != 0 then
    if express & (dx >= SPAN | -dx >= SPAN) then
      hop.kind := KIND_EXPRESS;
    end;
  elsif dy != 0 then
    if express & (dy >= SPAN | -dy >= SPAN) then
      hop.kind := KIND_EXPRESS;
    end;
  end;
  return hop;
end;

-- Whether an open or closed express link changes the hop, so that a choice
-- that changes nothing is not kept in the state.
function ExpressMatters(x: Coord; y: Coord; p: PacketId): boolean;
var open_hop: Hop;
    closed_hop: Hop;
begin
  open_hop := Escape(x, y, p, true);
  closed_hop := Escape(x, y, p, false);
  return open_hop.kind != closed_hop.kind;
end;

-- requesters and moves

function SourceFront(p: PacketId): boolean;
begin
  return packet[p].injected < LENGTH;
end;

-- A head takes its escape output. A later flit takes the channel that its
-- packet owns at this router, or is ejected when the packet owns none here.
function Route(x: Coord; y: Coord; p: PacketId; seq: SeqId; express: boolean): Hop;
var hop: Hop;
begin
  hop := Escape(x, y, p, express);
  if seq = 0 then
    return hop;
  end;
  for port: LinkPort do
    for kind: Kind do
      if channel[x][y][port][kind].owned & channel[x][y][port][kind].owner = p then
        hop.port := port;
        hop.kind := kind;
        return hop;
      end;
    end;
  end;
  if hop.port != PORT_LOCAL then
    error "body flit without its owned channel";
  end;
  return hop;
end;

function CanMove(x: Coord; y: Coord; p: PacketId; seq: SeqId; express: boolean): boolean;
var hop: Hop;
begin
  hop := Route(x, y, p, seq, express);
  if hop.port = PORT_LOCAL then
    return true;
  end;
  alias c: channel[x][y][hop.port][hop.kind] do
    if c.count = VC_DEPTH then
      return false;
    end;
    return seq != 0 | !c.owned;
  end;
end;

-- Send one flit of packet p from router (x, y), or eject it there. The express
-- choice for the next hop is made when the head arrives, as route compute does.
procedure Move(x: Coord; y: Coord; p: PacketId; seq: SeqId; express: boolean;
               next_express: boolean);
var hop: Hop;
    rank: Rank;
begin
  hop := Route(x, y, p, seq, express);
  if hop.port = PORT_LOCAL then
    if seq = 0 then
      rank := RANK_EJECT;
    end;
    packet[p].delivered := packet[p].delivered + 1;
  else
    if !HasChannel(x, y, hop.port, hop.kind) then
      error "escape output has no link";
    end;
    rank := ChannelRank(x, y, hop.port);
    alias c: channel[x][y][hop.port][hop.kind] do
      if seq = 0 then
        c.owned := true;
        c.owner := p;
      end;
      if seq = LENGTH - 1 then
        c.owned := false;
        undefine c.owner;
      end;
      c.entry[c.count].packet := p;
      c.entry[c.count].seq := seq;
      c.entry[c.count].express := seq = 0 & next_express &
        ExpressMatters(x + Length(hop.kind) * StepX(hop.port),
                       y + Length(hop.kind) * StepY(hop.port), p);
      c.count := c.count + 1;
    end;
  end;

  -- check the order of the proof at every head hop
  if seq = 0 then
    if packet[p].moved & rank <= packet[p].rank then
      error "channel rank does not rise";
    end;
    packet[p].rank := rank;
    packet[p].moved := true;
  end;
end;

procedure Pop(x: Coord; y: Coord; port: LinkPort; kind: Kind);
begin
  alias c: channel[x][y][port][kind] do
    for i: 0..VC_DEPTH-1 do
      if i + 1 < c.count then
        c.entry[i] := c.entry[i + 1];
      end;
    end;
    undefine c.entry[c.count - 1];
    c.count := c.count - 1;
  end;
end;

function AllDelivered(): boolean;
begin
  for p: PacketId do
    if packet[p].delivered != LENGTH then
      return false;
    end;
  end;
  return true;
end;

-- start

-- The express link of each packet's first hop is open or closed from the start.
ruleset first_express: 0..(1 << NUM_PACKET) - 1 do
  startstate "reset"
    undefine channel;
    undefine packet;
    for x: Coord do
      for y: Coord do
        for port: LinkPort do
          for kind: Kind do
            channel[x][y][port][kind].count := 0;
            channel[x][y][port][kind].owned := false;
          end;
        end;
      end;
    end;
    for p: PacketId do
      packet[p].injected := 0;
      packet[p].delivered := 0;
      packet[p].express := (first_express / (1 << p)) % 2 = 1 &
        ExpressMatters(SourceX(p), SourceY(p), p);
      packet[p].moved := false;
    end;
  end;
end;

-- inject the next flit of a packet

ruleset p: PacketId; next_express: boolean do
  rule "inject"
    SourceFront(p) &
    (packet[p].injected = 0 | !next_express) &
    CanMove(SourceX(p), SourceY(p), p, packet[p].injected, packet[p].express)
  ==>
  begin
    Move(SourceX(p), SourceY(p), p, packet[p].injected, packet[p].express, next_express);
    packet[p].injected := packet[p].injected + 1;
  end;
end;

-- forward the front flit of a channel at the router it enters

ruleset x: Coord; y: Coord; port: LinkPort; kind: Kind; next_express: boolean do
  rule "forward"
    HasChannel(x, y, port, kind) & channel[x][y][port][kind].count > 0 &
    (channel[x][y][port][kind].entry[0].seq = 0 | !next_express) &
    CanMove(x + Length(kind) * StepX(port), y + Length(kind) * StepY(port),
            channel[x][y][port][kind].entry[0].packet, channel[x][y][port][kind].entry[0].seq,
            channel[x][y][port][kind].entry[0].express)
  ==>
  var front: Entry;
  begin
    front := channel[x][y][port][kind].entry[0];
    Pop(x, y, port, kind);
    Move(x + Length(kind) * StepX(port), y + Length(kind) * StepY(port),
         front.packet, front.seq, front.express, next_express);
  end;
end;

rule "all delivered"
  AllDelivered()
==>
begin
end;

-- properties

invariant "a channel is owned while a packet is cut across it"
  forall x: Coord do
    forall y: Coord do
      forall port: LinkPort do
        forall kind: Kind do
          channel[x][y][port][kind].count = 0 |
          channel[x][y][port][kind].entry[0].seq = LENGTH - 1 |
          channel[x][y][port][kind].owned
        end
      end
    end
  end;

cover "an express channel holds a flit"
  exists x: Coord do
    exists y: Coord do
      exists port: LinkPort do
        channel[x][y][port][KIND_EXPRESS].count > 0
      end
    end
  end;

cover "a head waits for a channel that another packet owns"
  exists x: Coord do
    exists y: Coord do
      exists port: LinkPort do
        exists kind: Kind do
          channel[x][y][port][kind].count > 0 &
          channel[x][y][port][kind].entry[0].seq = 0 &
          !CanMove(x + Length(kind) * StepX(port), y + Length(kind) * StepY(port),
                   channel[x][y][port][kind].entry[0].packet, 0,
                   channel[x][y][port][kind].entry[0].express)
        end
      end
    end
  end;

cover "a packet reaches its destination over a closed express link"
  packet[4].delivered = LENGTH & !packet[4].express;

liveness "every packet delivered"
  AllDelivered();
