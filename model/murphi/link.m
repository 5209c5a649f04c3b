-- Tunja-RTR link protocol

const
  NUM_ROUTER: 3;
  NUM_VC: 2;
  VC_DEPTH: 2;
  EJECT_DEPTH: 2;
  NUM_PACKET: 3;
  MAX_LENGTH: 2;
  PIPE_STAGES: 2;

  PORT_LOCAL: 0;
  PORT_EAST: 1;
  PORT_WEST: 2;

type
  RouterId: 0..NUM_ROUTER-1;
  PortId: 0..2;
  LinkPort: 1..2;
  VcId: 0..NUM_VC-1;
  VcChoice: 0..NUM_VC;
  PacketId: 0..NUM_PACKET-1;
  PacketChoice: 0..NUM_PACKET;
  SeqId: 0..MAX_LENGTH-1;
  FlitCount: 0..MAX_LENGTH;
  Stage: 0..PIPE_STAGES-1;

  Flit: record
    packet: PacketId;
    seq: SeqId;
    vc: VcId;
  end;

  Buffer: record
    count: 0..VC_DEPTH;
    entry: array [0..VC_DEPTH-1] of Flit;
  end;

  Requester: record
    port: PortId;
    vc: VcId;
  end;

  OutputVc: record
    credit: 0..VC_DEPTH;
    owned: boolean;
    owner: Requester;
  end;

  Ejection: record
    free: 0..EJECT_DEPTH;
    owned: boolean;
    owner: Requester;
    count: 0..EJECT_DEPTH;
    entry: array [0..EJECT_DEPTH-1] of Flit;
  end;

  Expectation: record
    busy: boolean;
    packet: PacketId;
    next: SeqId;
  end;

  FlitSlot: record
    valid: boolean;
    flit: Flit;
  end;

  CreditSlot: record
    valid: boolean;
    vc: VcId;
  end;

  Router: record
    input: array [LinkPort] of array [VcId] of Buffer;
    output: array [LinkPort] of array [VcId] of OutputVc;
    receive: array [LinkPort] of array [VcId] of Expectation;
    eject: Ejection;
    stream: Expectation;
  end;

  PacketState: record
    injected: FlitCount;
    delivered: FlitCount;
    escape_hop: 0..NUM_ROUTER;
  end;

var
  router: array [RouterId] of Router;
  flit_pipe: array [RouterId] of array [LinkPort] of array [Stage] of FlitSlot;
  credit_pipe: array [RouterId] of array [LinkPort] of array [Stage] of CreditSlot;
  packet: array [PacketId] of PacketState;

-- traffic

function PacketSource(p: PacketId): RouterId;
begin
  switch p
    case 0: return 0;
    case 1: return 0;
    else return 1;
  end;
end;

-- Every packet ends at the east router.
function PacketDest(p: PacketId): RouterId;
begin
  return NUM_ROUTER - 1;
end;

function PacketLength(p: PacketId): FlitCount;
begin
  switch p
    case 1: return 1;
    else return 2;
  end;
end;

-- Consecutive packets of one source alternate between lanes A and B.
function PacketLane(p: PacketId): VcId;
var n: 0..NUM_PACKET;
begin
  n := 0;
  for q: PacketId do
    if q < p & PacketSource(q) = PacketSource(p) then
      n := n + 1;
    end;
  end;
  return n % 2;
end;

-- topology

function Neighbour(r: RouterId; p: LinkPort): RouterId;
begin
  if p = PORT_EAST then
    return r + 1;
  else
    return r - 1;
  end;
end;

function HasLink(r: RouterId; p: LinkPort): boolean;
begin
  return (p = PORT_EAST & r < NUM_ROUTER - 1) | (p = PORT_WEST & r > 0);
end;

function Opposite(p: LinkPort): LinkPort;
begin
  if p = PORT_EAST then
    return PORT_WEST;
  else
    return PORT_EAST;
  end;
end;

function Route(r: RouterId; dest: RouterId): PortId;
begin
  if dest > r then
    return PORT_EAST;
  elsif dest < r then
    return PORT_WEST;
  else
    return PORT_LOCAL;
  end;
end;

function Distance(a: RouterId; b: RouterId): 0..NUM_ROUTER;
begin
  if a > b then
    return a - b;
  else
    return b - a;
  end;
end;

-- requester front

function FrontPacket(r: RouterId; ip: PortId; v: VcId): PacketChoice;
begin
  if ip = PORT_LOCAL then
    for p: PacketId do
      if PacketSource(p) = r & PacketLane(p) = v & packet[p].injected < PacketLength(p) then
        return p;
      end;
    end;
    return NUM_PACKET;
  elsif router[r].input[ip][v].count = 0 then
    return NUM_PACKET;
  else
    return router[r].input[ip][v].entry[0].packet;
  end;
end;

function FrontSeq(r: RouterId; ip: PortId; v: VcId; p: PacketId): SeqId;
begin
  if ip = PORT_LOCAL then
    return packet[p].injected;
  else
    return router[r].input[ip][v].entry[0].seq;
  end;
end;

function IsOwner(o: OutputVc; ip: PortId; v: VcId): boolean;
begin
  return o.owned & o.owner.port = ip & o.owner.vc = v;
end;

function OwnsEject(r: RouterId; ip: PortId; v: VcId): boolean;
begin
  return router[r].eject.owned & router[r].eject.owner.port = ip & router[r].eject.owner.vc = v;
end;

-- Pick the output VC for the front flit, or NUM_VC when none can be used.
-- A head on link VC 0 stays on VC 0. Any other head prefers VC 1.
function ChooseVc(r: RouterId; ip: PortId; v: VcId; p: PacketId; op: LinkPort): VcChoice;
var seq: SeqId;
begin
  seq := FrontSeq(r, ip, v, p);
  if seq != 0 then
    for w: VcId do
      if IsOwner(router[r].output[op][w], ip, v) then
        if router[r].output[op][w].credit > 0 then
          return w;
        else
          return NUM_VC;
        end;
      end;
    end;
    error "body flit without an owned output VC";
  end;

  if ip != PORT_LOCAL & v = 0 then
    if !router[r].output[op][0].owned & router[r].output[op][0].credit > 0 then
      return 0;
    end;
    return NUM_VC;
  end;

  for w: VcId do
    if w != 0 & !router[r].output[op][w].owned & router[r].output[op][w].credit > 0 then
      return w;
    end;
  end;
  if !router[r].output[op][0].owned & router[r].output[op][0].credit > 0 then
    return 0;
  end;
  return NUM_VC;
end;

function CanGrant(r: RouterId; ip: PortId; v: VcId): boolean;
var p: PacketChoice;
    op: PortId;
begin
  if ip != PORT_LOCAL then
    if !HasLink(r, ip) then
      return false;
    end;
  end;
  p := FrontPacket(r, ip, v);
  if p = NUM_PACKET then
    return false;
  end;

  -- Wait while the credit slot back to the partner is full. In hardware the
  -- slot empties every cycle, so this only delays the grant.
  if ip != PORT_LOCAL then
    if credit_pipe[r][ip][0].valid then
      return false;
    end;
  end;

  op := Route(r, PacketDest(p));
  if op = PORT_LOCAL then
    if router[r].eject.free = 0 then
      return false;
    elsif FrontSeq(r, ip, v, p) = 0 then
      return !router[r].eject.owned;
    else
      return OwnsEject(r, ip, v);
    end;
  end;

  if flit_pipe[r][op][0].valid then
    return false;
  end;
  return ChooseVc(r, ip, v, p, op) != NUM_VC;
end;

function IsTail(p: PacketId; seq: SeqId): boolean;
begin
  return seq = PacketLength(p) - 1;
end;

procedure PopInput(r: RouterId; ip: LinkPort; v: VcId);
begin
  alias b: router[r].input[ip][v] do
    for i: 0..VC_DEPTH-2 do
      if i + 1 < b.count then
        b.entry[i] := b.entry[i + 1];
      end;
    end;
    undefine b.entry[b.count - 1];
    b.count := b.count - 1;
  end;

  credit_pipe[r][ip][0].valid := true;
  credit_pipe[r][ip][0].vc := v;
end;

procedure Grant(r: RouterId; ip: PortId; v: VcId);
var p: PacketId;
    seq: SeqId;
    op: PortId;
    w: VcChoice;
    hop: 0..NUM_ROUTER;
begin
  p := FrontPacket(r, ip, v);
  seq := FrontSeq(r, ip, v, p);
  op := Route(r, PacketDest(p));
  if op != PORT_LOCAL then
    w := ChooseVc(r, ip, v, p, op);
  end;

  -- release the requester
  if ip = PORT_LOCAL then
    packet[p].injected := packet[p].injected + 1;
  else
    PopInput(r, ip, v);
  end;

  -- write the ejection buffer
  if op = PORT_LOCAL then
    alias e: router[r].eject do
      if seq = 0 & !IsTail(p, seq) then
        e.owned := true;
        e.owner.port := ip;
        e.owner.vc := v;
      elsif IsTail(p, seq) then
        e.owned := false;
        undefine e.owner;
      end;
      e.free := e.free - 1;
      e.entry[e.count].packet := p;
      e.entry[e.count].seq := seq;
      e.entry[e.count].vc := 0;
      e.count := e.count + 1;
    end;
    return;
  end;

  -- send on the link
  alias o: router[r].output[op][w] do
    if seq = 0 & !IsTail(p, seq) then
      o.owned := true;
      o.owner.port := ip;
      o.owner.vc := v;
    elsif IsTail(p, seq) then
      o.owned := false;
      undefine o.owner;
    end;
    o.credit := o.credit - 1;
  end;

  -- check the escape VC hop by hop
  hop := Distance(PacketSource(p), r);
  if w = 0 then
    if hop < packet[p].escape_hop then
      packet[p].escape_hop := hop;
    end;
  elsif hop > packet[p].escape_hop then
    error "packet left the escape VC";
  end;

  flit_pipe[r][op][0].valid := true;
  flit_pipe[r][op][0].flit.packet := p;
  flit_pipe[r][op][0].flit.seq := seq;
  flit_pipe[r][op][0].flit.vc := w;
end;

-- Write an arriving flit into its VC buffer, checking it against the
-- packet that the receiver expects on that VC.
procedure Receive(r: RouterId; ip: LinkPort; f: Flit);
begin
  alias x: router[r].receive[ip][f.vc] do
    if x.busy then
      if f.seq = 0 then
        error "head inside a packet on one VC";
      end;
      if f.packet != x.packet | f.seq != x.next then
        error "flit out of order on its VC";
      end;
    elsif f.seq != 0 then
      error "body flit without a head on its VC";
    end;

    if IsTail(f.packet, f.seq) then
      x.busy := false;
      undefine x.packet;
      undefine x.next;
    else
      x.busy := true;
      x.packet := f.packet;
      x.next := f.seq + 1;
    end;
  end;

  alias b: router[r].input[ip][f.vc] do
    if b.count = VC_DEPTH then
      error "VC buffer overflow";
    end;
    b.entry[b.count] := f;
    b.count := b.count + 1;
  end;
end;

function AllDelivered(): boolean;
begin
  for p: PacketId do
    if packet[p].delivered != PacketLength(p) then
      return false;
    end;
  end;
  return true;
end;

function FlitsInFlight(r: RouterId; op: LinkPort; w: VcId): 0..PIPE_STAGES;
var n: 0..PIPE_STAGES;
begin
  n := 0;
  for s: Stage do
    if flit_pipe[r][op][s].valid then
      if flit_pipe[r][op][s].flit.vc = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function CreditsInFlight(r: RouterId; ip: LinkPort; w: VcId): 0..PIPE_STAGES;
var n: 0..PIPE_STAGES;
begin
  n := 0;
  for s: Stage do
    if credit_pipe[r][ip][s].valid then
      if credit_pipe[r][ip][s].vc = w then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- start

startstate "reset"
  undefine router;
  undefine flit_pipe;
  undefine credit_pipe;

  for r: RouterId do
    for p: LinkPort do
      for v: VcId do
        router[r].input[p][v].count := 0;
        router[r].output[p][v].credit := VC_DEPTH;
        router[r].output[p][v].owned := false;
        router[r].receive[p][v].busy := false;
      end;
      for s: Stage do
        flit_pipe[r][p][s].valid := false;
        credit_pipe[r][p][s].valid := false;
      end;
    end;
    router[r].eject.free := EJECT_DEPTH;
    router[r].eject.owned := false;
    router[r].eject.count := 0;
    router[r].stream.busy := false;
  end;

  for p: PacketId do
    packet[p].injected := 0;
    packet[p].delivered := 0;
    packet[p].escape_hop := NUM_ROUTER;
  end;
end;

-- allocation and switch

ruleset r: RouterId; ip: PortId; v: VcId do
  rule "grant"
    CanGrant(r, ip, v)
  ==>
  begin
    Grant(r, ip, v);
  end;
end;

-- flit wire

ruleset r: RouterId; op: LinkPort do
  rule "flit to input register"
    flit_pipe[r][op][0].valid & !flit_pipe[r][op][1].valid
  ==>
  begin
    flit_pipe[r][op][1] := flit_pipe[r][op][0];
    flit_pipe[r][op][0].valid := false;
    undefine flit_pipe[r][op][0].flit;
  end;

  rule "flit to VC buffer"
    flit_pipe[r][op][1].valid
  ==>
  begin
    Receive(Neighbour(r, op), Opposite(op), flit_pipe[r][op][1].flit);
    flit_pipe[r][op][1].valid := false;
    undefine flit_pipe[r][op][1].flit;
  end;
end;

-- credit wire

ruleset r: RouterId; ip: LinkPort do
  rule "credit to pulse register"
    credit_pipe[r][ip][0].valid & !credit_pipe[r][ip][1].valid
  ==>
  begin
    credit_pipe[r][ip][1] := credit_pipe[r][ip][0];
    credit_pipe[r][ip][0].valid := false;
    undefine credit_pipe[r][ip][0].vc;
  end;

  rule "credit to count"
    credit_pipe[r][ip][1].valid
  ==>
  var sender: RouterId;
  begin
    sender := Neighbour(r, ip);
    alias o: router[sender].output[Opposite(ip)][credit_pipe[r][ip][1].vc] do
      if o.credit = VC_DEPTH then
        error "credit above VC depth";
      end;
      o.credit := o.credit + 1;
    end;
    credit_pipe[r][ip][1].valid := false;
    undefine credit_pipe[r][ip][1].vc;
  end;
end;

-- local port output

ruleset r: RouterId do
  rule "local out"
    router[r].eject.count > 0
  ==>
  var f: Flit;
  begin
    alias e: router[r].eject do
      f := e.entry[0];
      for i: 0..EJECT_DEPTH-2 do
        if i + 1 < e.count then
          e.entry[i] := e.entry[i + 1];
        end;
      end;
      undefine e.entry[e.count - 1];
      e.count := e.count - 1;
      e.free := e.free + 1;
    end;

    alias s: router[r].stream do
      if s.busy then
        if f.packet != s.packet | f.seq != s.next then
          error "local_out flit out of order";
        end;
      elsif f.seq != 0 then
        error "local_out flit without its head";
      end;

      if IsTail(f.packet, f.seq) then
        s.busy := false;
        undefine s.packet;
        undefine s.next;
      else
        s.busy := true;
        s.packet := f.packet;
        s.next := f.seq + 1;
      end;
    end;

    if PacketDest(f.packet) != r then
      error "packet ejected at the wrong router";
    end;
    packet[f.packet].delivered := packet[f.packet].delivered + 1;
  end;
end;

rule "all delivered"
  AllDelivered()
==>
begin
end;

-- properties

invariant "credits conserved on every link VC"
  forall r: RouterId do
    forall op: LinkPort do
      forall w: VcId do
        !HasLink(r, op) |
        router[r].output[op][w].credit
          + FlitsInFlight(r, op, w)
          + router[Neighbour(r, op)].input[Opposite(op)][w].count
          + CreditsInFlight(Neighbour(r, op), Opposite(op), w)
          = VC_DEPTH
      end
    end
  end;

invariant "ejection entries conserved"
  forall r: RouterId do
    router[r].eject.free + router[r].eject.count = EJECT_DEPTH
  end;

cover "VC buffer holds the tail of one packet and the head of the next"
  exists r: RouterId do
    exists ip: LinkPort do
      exists v: VcId do
        router[r].input[ip][v].count = 2 &
        router[r].input[ip][v].entry[0].packet != router[r].input[ip][v].entry[1].packet
      end
    end
  end;

cover "packet moves to the escape VC after an adaptive hop"
  exists p: PacketId do
    packet[p].escape_hop = 1
  end;

cover "two packets arrive interleaved for one ejection channel"
  router[2].eject.owned &
  exists v: VcId do
    router[2].input[PORT_WEST][v].count > 0 &
    !OwnsEject(2, PORT_WEST, v)
  end;

cover "output VC out of credits"
  exists r: RouterId do
    exists op: LinkPort do
      exists w: VcId do
        HasLink(r, op) & router[r].output[op][w].credit = 0
      end
    end
  end;

liveness "every packet delivered"
  AllDelivered();
