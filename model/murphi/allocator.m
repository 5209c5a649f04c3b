-- Tunja-RTR allocator pipeline

const
  NUM_INPUT: 2;
  NUM_VC: 2;
  VC_DEPTH: 2;
  EJECT_DEPTH: 2;
  NUM_PACKET: 6;
  MAX_FLITS: 4;

  OUT_LOCAL: 0;
  OUT_NETWORK: 1;

  -- service bounds
  -- A VC refused at its output sees at most NUM_INPUT - 1 grants there
  -- before its own. A VC that stays eligible waits for at most one such
  -- turn of each VC of its input, its own included.
  MAX_PASSED: NUM_INPUT - 1;
  MAX_WAIT: NUM_VC * NUM_INPUT - 1;

type
  InputId: 0..NUM_INPUT-1;
  InputChoice: 0..NUM_INPUT;
  VcId: 0..NUM_VC-1;
  VcChoice: 0..NUM_VC;
  OutId: 0..1;
  PacketId: 0..NUM_PACKET-1;
  FlitCount: 0..MAX_FLITS;
  FlitIndex: 0..MAX_FLITS-1;

  Grant: record
    valid: boolean;
    vc: VcId;
    out: OutId;
    out_vc: VcId;
    index: FlitIndex;
    head: boolean;
  end;

  Owner: record
    owned: boolean;
    input: InputId;
    vc: VcId;
  end;

  Expectation: record
    busy: boolean;
    packet: PacketId;
    next: FlitIndex;
  end;

  Offer: record
    eligible: boolean;
    index: FlitIndex;
    out: OutId;
    out_vc: VcId;
    head: boolean;
  end;

var
  arrived: array [InputId] of array [VcId] of FlitCount;
  popped: array [InputId] of array [VcId] of FlitCount;
  grant: array [InputId] of Grant;
  round_in: array [InputId] of VcId;
  round_out: array [OutId] of InputId;
  waited: array [InputId] of array [VcId] of 0..MAX_WAIT;
  passed: array [InputId] of array [VcId] of 0..MAX_PASSED;

  credit: array [VcId] of 0..VC_DEPTH;
  credit_pulse: array [VcId] of boolean;
  owner: array [VcId] of Owner;
  partner_count: array [VcId] of 0..VC_DEPTH;
  partner_expect: array [VcId] of Expectation;

  eject_free: 0..EJECT_DEPTH;
  eject_owner: Owner;
  eject_count: 0..EJECT_DEPTH;
  eject_expect: Expectation;

-- traffic

-- Each input VC carries a fixed list of flits. Packet 0 arrives on VC 0
-- and must stay there. Packet 2 is a probe for port 0.
function ListLength(i: InputId; v: VcId): FlitCount;
begin
  switch i * NUM_VC + v
    case 0: return 2;
    case 1: return 3;
    case 2: return 1;
    else return 4;
  end;
end;

function FlitPacket(i: InputId; v: VcId; k: FlitIndex): PacketId;
begin
  switch i * NUM_VC + v
    case 0: return 0;
    case 1: if k < 2 then return 1; else return 2; end;
    case 2: return 5;
    else if k < 2 then return 3; else return 4; end;
  end;
end;

function FlitSeq(i: InputId; v: VcId; k: FlitIndex): FlitIndex;
var n: FlitIndex;
begin
  n := 0;
  for j: FlitIndex do
    if j < k then
      if FlitPacket(i, v, j) = FlitPacket(i, v, k) then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function PacketLength(p: PacketId): FlitCount;
begin
  switch p
    case 0: return 2;
    case 1: return 2;
    case 3: return 2;
    case 4: return 2;
    else return 1;
  end;
end;

function PacketOut(p: PacketId): OutId;
begin
  switch p
    case 2: return OUT_LOCAL;
    case 3: return OUT_LOCAL;
    case 5: return OUT_LOCAL;
    else return OUT_NETWORK;
  end;
end;

function IsProbe(p: PacketId): boolean;
begin
  return p = 2;
end;

function IsHead(i: InputId; v: VcId; k: FlitIndex): boolean;
begin
  return FlitSeq(i, v, k) = 0;
end;

function IsTail(i: InputId; v: VcId; k: FlitIndex): boolean;
begin
  return FlitSeq(i, v, k) = PacketLength(FlitPacket(i, v, k)) - 1;
end;

-- allocator view

function Buffered(i: InputId; v: VcId): FlitCount;
begin
  return arrived[i][v] - popped[i][v];
end;

function CreditSeen(w: VcId): 0..VC_DEPTH+1;
begin
  if credit_pulse[w] then
    return credit[w] + 1;
  else
    return credit[w];
  end;
end;

function Owns(o: Owner; i: InputId; v: VcId): boolean;
begin
  return o.owned & o.input = i & o.vc = v;
end;

-- Judge one input VC from its report, which is one cycle old.
function Judge(i: InputId; v: VcId): Offer;
var offer: Offer;
    k: FlitIndex;
    p: PacketId;
begin
  offer.eligible := false;
  undefine offer.index;
  undefine offer.out;
  undefine offer.out_vc;
  undefine offer.head;

  if Buffered(i, v) = 0 then
    return offer;
  end;
  k := popped[i][v];

  -- Offer the second flit of a VC granted at the last edge. After a tail
  -- it is the next packet's head, which the report describes in full, so
  -- it is judged below as any head. After any other flit it belongs to the
  -- same packet and takes the route that its packet owns.
  if grant[i].valid & grant[i].vc = v then
    if Buffered(i, v) < 2 then
      return offer;
    end;
    if IsTail(i, v, k) then
      k := k + 1;
    else
      offer.index := k + 1;
      offer.out := grant[i].out;
      offer.head := false;
      if offer.out = OUT_LOCAL then
        offer.out_vc := 0;
        offer.eligible := Owns(eject_owner, i, v) & eject_free > 0;
        return offer;
      end;
      for w: VcId do
        if Owns(owner[w], i, v) then
          offer.out_vc := w;
          offer.eligible := CreditSeen(w) > 0;
        end;
      end;
      return offer;
    end;
  end;

  p := FlitPacket(i, v, k);
  offer.index := k;
  offer.out := PacketOut(p);
  offer.head := IsHead(i, v, k);

  -- port 0
  if offer.out = OUT_LOCAL then
    offer.out_vc := 0;
    if IsProbe(p) then
      offer.eligible := true;
    elsif eject_free = 0 then
      offer.eligible := false;
    elsif offer.head then
      offer.eligible := !eject_owner.owned;
    else
      offer.eligible := Owns(eject_owner, i, v);
    end;
    return offer;
  end;

  -- body and tail flits follow their owned VC
  if !offer.head then
    for w: VcId do
      if Owns(owner[w], i, v) then
        offer.out_vc := w;
        offer.eligible := CreditSeen(w) > 0;
        return offer;
      end;
    end;
    error "body flit without an owned output VC";
  end;

  -- heads keep their own VC number when that VC is free with a credit, else
  -- take the lowest idle adaptive VC, else a free one with a credit, else the
  -- escape VC (with one adaptive VC the grant order has nothing to choose)
  if v != 0 then
    if !owner[v].owned & CreditSeen(v) > 0 then
      offer.out_vc := v;
      offer.eligible := true;
      return offer;
    end;
    for w: VcId do
      if w != 0 & !owner[w].owned & credit[w] = VC_DEPTH then
        offer.out_vc := w;
        offer.eligible := true;
        return offer;
      end;
    end;
    for w: VcId do
      if w != 0 & !owner[w].owned & CreditSeen(w) > 0 then
        offer.out_vc := w;
        offer.eligible := true;
        return offer;
      end;
    end;
  end;
  if !owner[0].owned & CreditSeen(0) > 0 then
    offer.out_vc := 0;
    offer.eligible := true;
  end;
  return offer;
end;

function Eligible(i: InputId; v: VcId): boolean;
var offer: Offer;
begin
  offer := Judge(i, v);
  return offer.eligible;
end;

function EligibleFor(i: InputId; v: VcId; o: OutId): boolean;
var offer: Offer;
begin
  offer := Judge(i, v);
  return offer.eligible & offer.out = o;
end;

function AllDone(): boolean;
begin
  for i: InputId do
    for v: VcId do
      if popped[i][v] != ListLength(i, v) then
        return false;
      end;
    end;
  end;
  for w: VcId do
    if partner_count[w] != 0 then
      return false;
    end;
  end;
  return eject_count = 0;
end;

-- Deliver a popped flit behind the switch register and check it there.
procedure Deliver(i: InputId; v: VcId; k: FlitIndex; out: OutId; w: VcId);
var p: PacketId;
begin
  p := FlitPacket(i, v, k);
  if out != PacketOut(p) then
    error "flit sent to the wrong output";
  end;

  if out = OUT_LOCAL then
    if IsProbe(p) then
      return;
    end;
    if eject_count = EJECT_DEPTH then
      error "ejection buffer overflow";
    end;
    eject_count := eject_count + 1;
    alias x: eject_expect do
      if x.busy & (x.packet != p | x.next != FlitSeq(i, v, k)) then
        error "local_out packet interleaved or out of order";
      elsif !x.busy & !IsHead(i, v, k) then
        error "local_out body flit without its head";
      end;
      if IsTail(i, v, k) then
        x.busy := false;
        undefine x.packet;
        undefine x.next;
      else
        x.busy := true;
        x.packet := p;
        x.next := FlitSeq(i, v, k) + 1;
      end;
    end;
    return;
  end;

  -- network output
  if v = 0 & w != 0 then
    error "packet left the escape VC";
  end;
  if partner_count[w] = VC_DEPTH then
    error "partner VC buffer overflow";
  end;
  partner_count[w] := partner_count[w] + 1;
  alias x: partner_expect[w] do
    if x.busy & (x.packet != p | x.next != FlitSeq(i, v, k)) then
      error "output VC carries two packets at once or out of order";
    elsif !x.busy & !IsHead(i, v, k) then
      error "output VC body flit without its head";
    end;
    if IsTail(i, v, k) then
      x.busy := false;
      undefine x.packet;
      undefine x.next;
    else
      x.busy := true;
      x.packet := p;
      x.next := FlitSeq(i, v, k) + 1;
    end;
  end;
end;

-- The upstream partner sees its credit at once, which lets flits arrive
-- earlier than the link allows.
function CanArrive(i: InputId; a: VcChoice): boolean;
var pop: 0..1;
begin
  if a = NUM_VC then
    return true;
  end;
  if arrived[i][a] = ListLength(i, a) then
    return false;
  end;
  pop := 0;
  if grant[i].valid then
    if grant[i].vc = a then
      pop := 1;
    end;
  end;
  return Buffered(i, a) - pop < VC_DEPTH;
end;

-- start

startstate "reset"
  for i: InputId do
    for v: VcId do
      arrived[i][v] := 0;
      popped[i][v] := 0;
    end;
    grant[i].valid := false;
    undefine grant[i].vc;
    undefine grant[i].out;
    undefine grant[i].out_vc;
    undefine grant[i].index;
    undefine grant[i].head;
    round_in[i] := 0;
    for v: VcId do
      waited[i][v] := 0;
      passed[i][v] := 0;
    end;
  end;
  for o: OutId do
    round_out[o] := 0;
  end;

  for w: VcId do
    credit[w] := VC_DEPTH;
    credit_pulse[w] := false;
    owner[w].owned := false;
    undefine owner[w].input;
    undefine owner[w].vc;
    partner_count[w] := 0;
    partner_expect[w].busy := false;
    undefine partner_expect[w].packet;
    undefine partner_expect[w].next;
  end;

  eject_free := EJECT_DEPTH;
  eject_owner.owned := false;
  undefine eject_owner.input;
  undefine eject_owner.vc;
  eject_count := 0;
  eject_expect.busy := false;
  undefine eject_expect.packet;
  undefine eject_expect.next;
end;

-- One rule is one clock edge. The parameters are what the partners do
-- at the edge: a flit arriving at each input, a partner buffer entry
-- leaving on each output VC, and a local_out transfer.
ruleset arrive_0: VcChoice; arrive_1: VcChoice; drain_0: boolean; drain_1: boolean; take_local: boolean do
  rule "edge"
    CanArrive(0, arrive_0) &
    CanArrive(1, arrive_1) &
    (drain_0 -> partner_count[0] > 0) &
    (drain_1 -> partner_count[1] > 0) &
    (take_local -> eject_count > 0)
  ==>
  var offer: array [InputId] of array [VcId] of Offer;
      pick: array [InputId] of VcChoice;
      winner: array [OutId] of InputChoice;
      arrive: array [InputId] of VcChoice;
      next_grant: array [InputId] of Grant;
      v: VcId;
      w: VcId;
      i: InputId;
      k: FlitIndex;
  begin
    arrive[0] := arrive_0;
    arrive[1] := arrive_1;

    -- judge every input VC
    for i2: InputId do
      for v2: VcId do
        offer[i2][v2] := Judge(i2, v2);
      end;
    end;

    -- input stage, round robin over VCs
    for i2: InputId do
      pick[i2] := NUM_VC;
      for n: VcId do
        v := (round_in[i2] + n) % NUM_VC;
        if pick[i2] = NUM_VC & offer[i2][v].eligible then
          pick[i2] := v;
        end;
      end;
    end;

    -- output stage, round robin over inputs
    for o: OutId do
      winner[o] := NUM_INPUT;
      for n: InputId do
        i := (round_out[o] + n) % NUM_INPUT;
        if winner[o] = NUM_INPUT & pick[i] != NUM_VC then
          if offer[i][pick[i]].out = o then
            winner[o] := i;
          end;
        end;
      end;
    end;

    -- build the grant registers
    for i2: InputId do
      next_grant[i2].valid := false;
      undefine next_grant[i2].vc;
      undefine next_grant[i2].out;
      undefine next_grant[i2].out_vc;
      undefine next_grant[i2].index;
      undefine next_grant[i2].head;
    end;
    for o: OutId do
      if winner[o] != NUM_INPUT then
        i := winner[o];
        v := pick[i];
        next_grant[i].valid := true;
        next_grant[i].vc := v;
        next_grant[i].out := o;
        next_grant[i].out_vc := offer[i][v].out_vc;
        next_grant[i].index := offer[i][v].index;
        next_grant[i].head := offer[i][v].head;
        round_out[o] := (i + 1) % NUM_INPUT;
      end;
    end;

    -- move the input pointers
    -- A chosen VC that the output stage refused keeps the pointer, so it
    -- is chosen again while it stays eligible.
    for i2: InputId do
      if pick[i2] != NUM_VC then
        if next_grant[i2].valid then
          round_in[i2] := (pick[i2] + 1) % NUM_VC;
        else
          round_in[i2] := pick[i2];
        end;
      end;
    end;

    -- check the service bounds
    -- waited counts the edges at which a VC was eligible and not granted.
    -- passed counts the grants at its output to other requesters since it
    -- was refused there. Both restart when it is granted or not eligible.
    for i2: InputId do
      for v2: VcId do
        if !offer[i2][v2].eligible | (next_grant[i2].valid & next_grant[i2].vc = v2) then
          waited[i2][v2] := 0;
          passed[i2][v2] := 0;
        else
          if waited[i2][v2] = MAX_WAIT then
            error "eligible VC not granted within NUM_VC * NUM_INPUT edges";
          end;
          waited[i2][v2] := waited[i2][v2] + 1;
          if passed[i2][v2] != 0 | pick[i2] = v2 then
            if winner[offer[i2][v2].out] != NUM_INPUT then
              if passed[i2][v2] = MAX_PASSED then
                error "refused VC passed over at its output";
              end;
              passed[i2][v2] := passed[i2][v2] + 1;
            end;
          end;
        end;
      end;
    end;

    -- update credits with this cycle's pulses
    for w2: VcId do
      if credit_pulse[w2] then
        if credit[w2] = VC_DEPTH then
          error "credit count above VC depth";
        end;
        credit[w2] := credit[w2] + 1;
      end;
    end;

    -- take credits and ownership for the new grants
    for i2: InputId do
      if next_grant[i2].valid then
        v := next_grant[i2].vc;
        k := next_grant[i2].index;
        w := next_grant[i2].out_vc;
        if next_grant[i2].out = OUT_NETWORK then
          if credit[w] = 0 then
            error "grant without a credit";
          end;
          credit[w] := credit[w] - 1;
          if next_grant[i2].head then
            if owner[w].owned then
              error "head granted an owned output VC";
            end;
            if !IsTail(i2, v, k) then
              owner[w].owned := true;
              owner[w].input := i2;
              owner[w].vc := v;
            end;
          elsif !Owns(owner[w], i2, v) then
            error "body flit granted a VC that its packet does not own";
          elsif IsTail(i2, v, k) then
            owner[w].owned := false;
            undefine owner[w].input;
            undefine owner[w].vc;
          end;
        elsif !IsProbe(FlitPacket(i2, v, k)) then
          if eject_free = 0 then
            error "ejection grant without a free entry";
          end;
          eject_free := eject_free - 1;
          if next_grant[i2].head & !IsTail(i2, v, k) then
            eject_owner.owned := true;
            eject_owner.input := i2;
            eject_owner.vc := v;
          elsif IsTail(i2, v, k) then
            eject_owner.owned := false;
            undefine eject_owner.input;
            undefine eject_owner.vc;
          end;
        end;
      end;
    end;

    -- pop the flits granted at the last edge
    for i2: InputId do
      if grant[i2].valid then
        v := grant[i2].vc;
        if Buffered(i2, v) = 0 then
          error "pop from an empty VC buffer";
        end;
        if popped[i2][v] != grant[i2].index then
          error "grant moves a flit other than the one it meant";
        end;
        if grant[i2].head != IsHead(i2, v, popped[i2][v]) then
          error "grant takes a head for a body flit";
        end;
        Deliver(i2, v, popped[i2][v], grant[i2].out, grant[i2].out_vc);
        popped[i2][v] := popped[i2][v] + 1;
      end;
    end;

    -- write arriving flits
    for i2: InputId do
      if arrive[i2] != NUM_VC then
        if Buffered(i2, arrive[i2]) = VC_DEPTH then
          error "input VC buffer overflow";
        end;
        arrived[i2][arrive[i2]] := arrived[i2][arrive[i2]] + 1;
      end;
    end;

    -- partners free their entries
    credit_pulse[0] := drain_0;
    credit_pulse[1] := drain_1;
    if drain_0 then
      partner_count[0] := partner_count[0] - 1;
    end;
    if drain_1 then
      partner_count[1] := partner_count[1] - 1;
    end;

    -- local_out transfer frees an ejection entry for the next cycle
    if take_local then
      eject_count := eject_count - 1;
      eject_free := eject_free + 1;
    end;

    grant := next_grant;
  end;
end;

-- properties

invariant "partner VC entries match the credit count"
  forall w: VcId do
    credit[w] + partner_count[w] + (credit_pulse[w] ? 1 : 0)
      + ((exists i: InputId do grant[i].valid & grant[i].out = OUT_NETWORK & grant[i].out_vc = w end) ? 1 : 0)
      = VC_DEPTH
  end;

invariant "ejection entries match the free count"
  eject_free + eject_count
    + ((exists i: InputId do grant[i].valid & grant[i].out = OUT_LOCAL & !IsProbe(FlitPacket(i, grant[i].vc, grant[i].index)) end) ? 1 : 0)
    = EJECT_DEPTH;

invariant "one grant per output"
  !(grant[0].valid & grant[1].valid & grant[0].out = grant[1].out);

cover "VC granted at the last edge offers its second flit"
  exists i: InputId do
    grant[i].valid & Eligible(i, grant[i].vc)
  end;

cover "VC whose tail was granted at the last edge offers the next head"
  exists i: InputId do
    grant[i].valid & IsTail(i, grant[i].vc, grant[i].index) & Eligible(i, grant[i].vc)
  end;

cover "head takes the escape VC from VC 1"
  owner[0].owned & owner[0].vc = 1;

cover "probe granted while the ejection channel is owned"
  eject_owner.owned &
  exists i: InputId do
    grant[i].valid & grant[i].out = OUT_LOCAL & IsProbe(FlitPacket(i, grant[i].vc, grant[i].index))
  end;

cover "refused VC chosen again"
  exists i: InputId do
    exists v: VcId do
      passed[i][v] != 0
    end
  end;

cover "two inputs ask for one output"
  exists o: OutId do
    exists v0: VcId do
      exists v1: VcId do
        EligibleFor(0, v0, o) & EligibleFor(1, v1, o)
      end
    end
  end;

liveness "every flit delivered"
  AllDone();
