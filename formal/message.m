-- Connection message protocol

const
  RING       : 4;
  BLOCK      : 2;
  MAX_RECORD : 2;
  RESERVE    : BLOCK - 1 + MAX_RECORD - 1;
  LIMIT      : 5;
  DOWN_SLOTS : 1;
  UP_SLOTS   : 1;
  DESC_DEPTH : 2;
  EPOCHS     : 3;
  HOST_ISS   : 2;
  HOST_RESETS  : 1;
  BOARD_RESETS : 1;

  -- Select a removed rule: 0 none, 1 tail before write done,
  -- 2 no RST in SYN_SENT, 3 no anchor reserve, 4 walk for every header
  MUTATION : 0;

type
  offset_t : 0 .. LIMIT;
  -- A byte holds its own stream offset. LIMIT stands for a cleared word.
  value_t  : 0 .. LIMIT;
  pos_t    : 0 .. LIMIT + 2;
  epoch_t  : 0 .. EPOCHS - 1;
  -- HOST_ISS stands for no host sequence number
  hiss_t   : 0 .. HOST_ISS;
  ringpos_t : 0 .. RING - 1;
  block_t  : 0 .. RING / BLOCK - 1;
  length_t : 0 .. MAX_RECORD;
  slot_t   : 0 .. DOWN_SLOTS - 1;
  count_t  : 0 .. DOWN_SLOTS;
  dslot_t  : 0 .. DESC_DEPTH - 1;
  dcount_t : 0 .. DESC_DEPTH;
  key_t    : 0 .. 1000000;

  engine_state_t : enum { CLOSED, SYN_SENT, ESTABLISHED, HOLDOFF };
  host_state_t   : enum { LISTEN, SYN_RCVD, OPEN };

  -- An epoch names the board's ISS. Positions count from it: 0 is the SYN,
  -- 1 the resume header, 2 + o - R the stream byte at offset o. The host's
  -- ISS is named by hiss, and the host never sends data.
  kind_t : enum { SYN, HEADER, DATA, RST, SYNACK, ACK };

  msg_t : record
    kind  : kind_t;
    epoch : epoch_t;
    seq   : pos_t;
    hiss  : hiss_t;
    acked : boolean;
    value : value_t;
    first : offset_t;
  end;

  desc_t : record
    kind   : kind_t;
    epoch  : epoch_t;
    seq    : pos_t;
    hiss   : hiss_t;
    offset : offset_t;
  end;

  channel_t : array [slot_t] of msg_t;

  cell_t : record
    offset : value_t;
    length : length_t;
  end;

var
  -- Router
  tail      : offset_t;
  written   : offset_t;
  busy      : boolean;
  rec_start : offset_t;
  rec_len   : length_t;
  ring      : array [ringpos_t] of cell_t;
  anchor    : array [block_t] of ringpos_t;
  starts    : array [offset_t] of boolean;

  -- Engine, and the una that the router keeps through an engine reset
  una       : offset_t;
  estate    : engine_state_t;
  eepoch    : epoch_t;
  ehiss     : hiss_t;
  resume    : offset_t;
  snd_una   : pos_t;
  snd_nxt   : pos_t;
  snd_max   : pos_t;
  dups      : 0 .. 3;

  -- Descriptor FIFO to the stager
  desc       : array [dslot_t] of desc_t;
  desc_count : dcount_t;

  -- Channels, kept sorted
  down       : channel_t;
  down_count : count_t;
  up         : channel_t;
  up_count   : count_t;

  -- Host
  hstate     : host_state_t;
  hepoch     : epoch_t;
  hhiss      : hiss_t;
  rcv_nxt    : pos_t;
  hresume    : offset_t;
  delivered  : offset_t;

  host_resets  : 0 .. HOST_RESETS;
  board_resets : 0 .. BOARD_RESETS;

-- Channel helpers

function kind_code(kind : kind_t) : key_t;
begin
  switch kind
  case SYN:    return 0;
  case HEADER: return 1;
  case DATA:   return 2;
  case RST:    return 3;
  case SYNACK: return 4;
  case ACK:    return 5;
  end;
end;

function msg_key(m : msg_t) : key_t;
var
  key : key_t;
begin
  key := (kind_code(m.kind) * EPOCHS + m.epoch) * (LIMIT + 3) + m.seq;
  key := (key * (HOST_ISS + 1) + m.hiss) * 2;
  if m.acked then
    key := key + 1;
  end;
  return (key * (LIMIT + 1) + m.value) * (LIMIT + 1) + m.first;
end;

function make_msg(kind : kind_t; epoch : epoch_t; seq : pos_t; hiss : hiss_t;
                  value : value_t; first : offset_t) : msg_t;
var
  m : msg_t;
begin
  m.kind := kind;
  m.epoch := epoch;
  m.seq := seq;
  m.hiss := hiss;
  m.acked := false;
  m.value := value;
  m.first := first;
  return m;
end;

-- A host RST with ACK set, which acknowledges the board's epoch
function host_abort(epoch : epoch_t; hiss : hiss_t) : msg_t;
var
  m : msg_t;
begin
  m := make_msg(RST, epoch, 0, hiss, 0, 0);
  m.acked := true;
  return m;
end;

-- Insert in key order. A full channel loses the message.
procedure send(var channel : channel_t; var count : count_t; limit : count_t;
               m : msg_t);
var
  i : 0 .. DOWN_SLOTS;
begin
  if count < limit then
    i := count;
    while i > 0 & msg_key(channel[i - 1]) > msg_key(m) do
      channel[i] := channel[i - 1];
      i := i - 1;
    end;
    channel[i] := m;
    count := count + 1;
  end;
end;

procedure take(var channel : channel_t; var count : count_t; slot : slot_t);
begin
  for i : slot_t do
    if i >= slot & i < count - 1 then
      channel[i] := channel[i + 1];
    end;
  end;
  count := count - 1;
  undefine channel[count];
end;

function epoch_used(e : epoch_t) : boolean;
begin
  if (estate = SYN_SENT | estate = ESTABLISHED) & eepoch = e then
    return true;
  end;
  if hstate != LISTEN & hepoch = e then
    return true;
  end;
  for i : slot_t do
    if i < down_count & down[i].epoch = e then return true; end;
    if i < up_count & up[i].epoch = e then return true; end;
  end;
  for i : dslot_t do
    if i < desc_count & desc[i].epoch = e then return true; end;
  end;
  return false;
end;

function hiss_used(h : hiss_t) : boolean;
begin
  if (estate = ESTABLISHED & ehiss = h) | (hstate != LISTEN & hhiss = h) then
    return true;
  end;
  for i : slot_t do
    if i < down_count & down[i].hiss = h then return true; end;
    if i < up_count & up[i].hiss = h then return true; end;
  end;
  for i : dslot_t do
    if i < desc_count & desc[i].hiss = h then return true; end;
  end;
  return false;
end;

-- Engine helpers

procedure push_desc(kind : kind_t; epoch : epoch_t; seq : pos_t;
                    hiss : hiss_t; offset : offset_t);
begin
  -- A descriptor made by a received segment is lost when the FIFO is full
  if desc_count < DESC_DEPTH then
    desc[desc_count].kind := kind;
    desc[desc_count].epoch := epoch;
    desc[desc_count].seq := seq;
    desc[desc_count].hiss := hiss;
    desc[desc_count].offset := offset;
    desc_count := desc_count + 1;
  else
    cover "descriptor lost on a full FIFO" true;
  end;
end;

procedure clear_engine();
begin
  undefine eepoch;
  undefine ehiss;
  undefine resume;
  undefine snd_una;
  undefine snd_nxt;
  undefine snd_max;
  undefine dups;
end;

function data_offset(seq : pos_t) : offset_t;
begin
  return resume + seq - 2;
end;

procedure engine_ack(a : pos_t);
begin
  if a > snd_max then
    error "ACK beyond snd_max in ESTABLISHED";
  elsif a > snd_una then
    snd_una := a;
    dups := 0;
    if snd_nxt < a then
      cover "ACK above snd_nxt after go-back-N" true;
      snd_nxt := a;
    end;
    if a >= 2 then
      una := data_offset(a);
    end;
  elsif a = snd_una & snd_max > snd_una then
    if dups < 3 then
      dups := dups + 1;
      if dups = 3 then
        cover "fast retransmit" true;
        if snd_una = 1 then
          push_desc(HEADER, eepoch, 1, ehiss, resume);
        else
          push_desc(DATA, eepoch, snd_una, ehiss, data_offset(snd_una));
        end;
      end;
    end;
  end;
end;

procedure board_receive(m : msg_t);
begin
  switch estate
  case CLOSED, HOLDOFF:

  case SYN_SENT:
    switch m.kind
    case SYNACK, ACK:
      if m.epoch = eepoch & m.seq = 1 then
        if m.kind = SYNACK then
          estate := ESTABLISHED;
          ehiss := m.hiss;
          resume := una;
          snd_una := 1;
          snd_nxt := 1;
          snd_max := 1;
          dups := 0;
        end;
      elsif m.epoch = eepoch then
        error "ACK of the current epoch beyond ISS+1 in SYN_SENT";
      elsif MUTATION != 2 then
        cover "RST for an unacceptable ACK in SYN_SENT" true;
        push_desc(RST, m.epoch, m.seq, HOST_ISS, 0);
      end;
    case RST:
      if m.acked & m.epoch = eepoch then
        cover "RST accepted in SYN_SENT" true;
        estate := HOLDOFF;
        clear_engine();
      end;
    else
      error "unexpected segment in SYN_SENT";
    end;

  case ESTABLISHED:
    -- The window is zero, so only a segment at rcv_nxt is acceptable
    switch m.kind
    case SYNACK:
    case ACK:
      if m.hiss = ehiss then
        if m.epoch = eepoch then
          engine_ack(m.seq);
        end;
      end;
    case RST:
      if m.hiss = ehiss then
        cover "RST accepted in ESTABLISHED" true;
        estate := HOLDOFF;
        clear_engine();
      end;
    else
      error "unexpected segment in ESTABLISHED";
    end;
  end;
end;

-- Host helpers

procedure host_close();
begin
  hstate := LISTEN;
  undefine hepoch;
  undefine hhiss;
  undefine rcv_nxt;
  undefine hresume;
end;

procedure host_ack();
begin
  send(up, up_count, UP_SLOTS, make_msg(ACK, hepoch, rcv_nxt, hhiss, 0, 0));
end;

-- Answer a segment that carries an unknown ACK with a RST at that ACK
procedure host_refuse(m : msg_t);
begin
  send(up, up_count, UP_SLOTS, make_msg(RST, m.epoch, 0, m.hiss, 0, 0));
end;

procedure host_segment(m : msg_t);
var
  o : offset_t;
begin
  if m.seq != rcv_nxt then
    host_ack();
  elsif m.kind = HEADER then
    -- Honour the resume header: R must not lie beyond what was delivered
    assert "resume point beyond the delivered stream" m.value <= delivered;
    assert "first record offset below R" m.first >= m.value;
    assert "first record offset is not a record start"
      m.first = tail | (m.first < tail & starts[m.first]);
    for i : offset_t do
      if i >= m.value & i < m.first then
        assert "record start skipped between R and F" !starts[i];
      end;
    end;
    if m.first > m.value then
      cover "resume inside a record" true;
    end;
    hresume := m.value;
    rcv_nxt := 2;
    host_ack();
  else
    o := hresume + m.seq - 2;
    assert "delivered byte differs from the byte written" m.value = o;
    assert "gap in the delivered stream" o <= delivered;
    if o < delivered then
      cover "byte below the delivered point skipped after resume" true;
    else
      delivered := delivered + 1;
    end;
    rcv_nxt := rcv_nxt + 1;
    host_ack();
  end;
end;

procedure host_receive(m : msg_t);
begin
  switch hstate
  case LISTEN:
    switch m.kind
    case SYN:
      for h : hiss_t do
        if h < HOST_ISS & isundefined(hhiss) then
          if !hiss_used(h) then
            hhiss := h;
          end;
        end;
      end;
      if isundefined(hhiss) then
        -- Drop the SYN when no host ISS is free, as a full backlog would
        undefine hhiss;
      else
        hstate := SYN_RCVD;
        hepoch := m.epoch;
        rcv_nxt := 1;
        send(up, up_count, UP_SLOTS, make_msg(SYNACK, m.epoch, 1, hhiss, 0, 0));
      end;
    case HEADER, DATA:
      cover "host refuses a segment in LISTEN" true;
      host_refuse(m);
    case RST:
    else
      error "unexpected segment at the host in LISTEN";
    end;

  case SYN_RCVD:
    switch m.kind
    case SYN:
      if m.epoch = hepoch then
        send(up, up_count, UP_SLOTS, make_msg(SYNACK, m.epoch, 1, hhiss, 0, 0));
      else
        send(up, up_count, UP_SLOTS, host_abort(m.epoch, HOST_ISS));
        host_close();
      end;
    case HEADER, DATA:
      if m.epoch = hepoch & m.hiss = hhiss then
        hstate := OPEN;
        host_segment(m);
      else
        host_refuse(m);
      end;
    case RST:
      if m.epoch = hepoch & m.seq = rcv_nxt then
        host_close();
      end;
    else
      error "unexpected segment at the host in SYN_RCVD";
    end;

  case OPEN:
    switch m.kind
    case SYN:
      cover "challenge ACK for a SYN" m.epoch != hepoch;
      host_ack();
    case HEADER, DATA:
      if m.epoch = hepoch & m.hiss = hhiss then
        host_segment(m);
      else
        host_ack();
      end;
    case RST:
      if m.epoch = hepoch then
        if m.seq = rcv_nxt then
          cover "host drops the old connection on RST" true;
          host_close();
        else
          host_ack();
        end;
      end;
    else
      error "unexpected segment at the host in OPEN";
    end;
  end;
end;

-- Resume walk from the anchor of the block that holds R
function first_record(r : offset_t) : offset_t;
var
  o    : offset_t;
  cell : cell_t;
  steps : 0 .. MAX_RECORD * BLOCK;
begin
  if r = tail then
    return r;
  end;

  -- Skip the walk for a header that the host has acknowledged, because the
  -- router may have reused the bytes below R.
  if MUTATION != 4 & r < una then
    cover "acknowledged header sent again without a walk" true;
    return r;
  end;

  cell := ring[anchor[(r % RING) / BLOCK]];
  assert "anchor points at an overwritten record"
    cell.offset < LIMIT & cell.length > 0 & cell.offset <= r;
  o := cell.offset;
  steps := 0;
  while o < r do
    cell := ring[o % RING];
    assert "resume walk reads an overwritten record"
      cell.offset = o & cell.length > 0;
    o := o + cell.length;
    steps := steps + 1;
  end;
  if steps > 0 then
    cover "resume walk over a record" true;
  end;
  return o;
end;

startstate
begin
  tail := 0;
  written := 0;
  busy := false;
  undefine rec_start;
  undefine rec_len;
  for p : ringpos_t do
    ring[p].offset := LIMIT;
    ring[p].length := 0;
  end;
  for b : block_t do
    anchor[b] := 0;
  end;
  for o : offset_t do
    starts[o] := false;
  end;

  una := 0;
  estate := CLOSED;
  clear_engine();

  undefine desc;
  desc_count := 0;
  undefine down;
  down_count := 0;
  undefine up;
  up_count := 0;

  host_close();
  delivered := 0;

  host_resets := HOST_RESETS;
  board_resets := BOARD_RESETS;
end;

-- Router

ruleset len : 1 .. MAX_RECORD do
  rule "router starts a record"
    !busy & written + len <= LIMIT
    & (MUTATION = 3 | written + len <= una + RING - RESERVE)
    & written + len <= una + RING
  ==>
  begin
    busy := true;
    rec_start := written;
    rec_len := len;
    if MUTATION = 1 then
      tail := written + len;
    end;
  end;
end;

rule "router write done"
  busy
==>
var
  o : offset_t;
  p : ringpos_t;
begin
  for k : 0 .. MAX_RECORD - 1 do
    if k < rec_len then
      o := rec_start + k;
      p := o % RING;
      if ring[p].offset != LIMIT then
        cover "ring wraps" true;
        assert "router overwrites unacknowledged bytes or the anchor reserve"
          ring[p].offset + RESERVE < una;
      end;
      ring[p].offset := o;
      if k = 0 then
        ring[p].length := rec_len;
      else
        ring[p].length := 0;
      end;
      if p % BLOCK = 0 then
        anchor[p / BLOCK] := rec_start % RING;
      end;
    end;
  end;
  starts[rec_start] := true;
  written := rec_start + rec_len;
  if MUTATION != 1 then
    tail := written;
  end;
  busy := false;
  undefine rec_start;
  undefine rec_len;
end;

-- Engine

ruleset e : epoch_t do
  rule "engine opens"
    (estate = CLOSED | estate = HOLDOFF) & desc_count = 0 & !epoch_used(e)
    & forall f : epoch_t do f < e -> epoch_used(f) end
  ==>
  begin
    estate := SYN_SENT;
    eepoch := e;
    push_desc(SYN, e, 0, HOST_ISS, 0);
  end;
end;

rule "engine timer"
  (estate = SYN_SENT & desc_count = 0)
  | (estate = ESTABLISHED & snd_max > snd_una)
==>
begin
  if estate = SYN_SENT then
    push_desc(SYN, eepoch, 0, HOST_ISS, 0);
  else
    snd_nxt := snd_una;
    dups := 0;
  end;
end;

rule "engine sends"
  estate = ESTABLISHED & desc_count = 0
  & (snd_nxt = 1 | (snd_nxt >= 2 & data_offset(snd_nxt) < tail))
==>
begin
  if snd_nxt = 1 then
    push_desc(HEADER, eepoch, 1, ehiss, resume);
  else
    assert "engine sends a byte the router has not written"
      data_offset(snd_nxt) < written;
    push_desc(DATA, eepoch, snd_nxt, ehiss, data_offset(snd_nxt));
  end;
  snd_nxt := snd_nxt + 1;
  if snd_max < snd_nxt then
    snd_max := snd_nxt;
  end;
end;

rule "engine reset"
  board_resets > 0 & estate != CLOSED
==>
begin
  cover "engine reset while the host holds the connection" hstate = OPEN;
  board_resets := board_resets - 1;
  estate := CLOSED;
  clear_engine();
end;

ruleset s : slot_t do
  rule "board receives"
    s < up_count
  ==>
  var
    m : msg_t;
  begin
    m := up[s];
    take(up, up_count, s);
    board_receive(m);
  end;
end;

-- Stager

rule "stager sends"
  desc_count > 0
==>
var
  d : desc_t;
  m : msg_t;
begin
  d := desc[0];
  for i : dslot_t do
    if i < desc_count - 1 then
      desc[i] := desc[i + 1];
    end;
  end;
  desc_count := desc_count - 1;
  undefine desc[desc_count];

  switch d.kind
  case SYN:
    m := make_msg(SYN, d.epoch, 0, d.hiss, 0, 0);
  case HEADER:
    m := make_msg(HEADER, d.epoch, 1, d.hiss, d.offset, first_record(d.offset));
  case DATA:
    -- Mark bytes that are acknowledged already as cleared, because the host
    -- discards them and their content would only multiply the states
    if d.offset < una then
      m := make_msg(DATA, d.epoch, d.seq, d.hiss, LIMIT, 0);
    else
      m := make_msg(DATA, d.epoch, d.seq, d.hiss, ring[d.offset % RING].offset, 0);
    end;
  case RST:
    m := make_msg(RST, d.epoch, d.seq, d.hiss, 0, 0);
  else
    error "unexpected descriptor";
  end;
  send(down, down_count, DOWN_SLOTS, m);
end;

-- Host

ruleset s : slot_t do
  rule "host receives"
    s < down_count
  ==>
  var
    m : msg_t;
  begin
    m := down[s];
    take(down, down_count, s);
    host_receive(m);
  end;
end;

rule "host resets"
  host_resets > 0 & hstate != LISTEN
==>
begin
  host_resets := host_resets - 1;
  send(up, up_count, UP_SLOTS, host_abort(hepoch, hhiss));
  host_close();
end;

-- Network

ruleset s : slot_t do
  rule "down message lost"
    s < down_count
  ==>
  begin
    take(down, down_count, s);
  end;

  rule "up message lost"
    s < up_count
  ==>
  begin
    take(up, up_count, s);
  end;
end;

rule "stream complete"
  una = LIMIT & desc_count = 0 & down_count = 0 & up_count = 0 & !busy
==>
begin
end;

-- Properties

invariant "engine pointers in order"
  estate = ESTABLISHED ->
    (1 <= snd_una & snd_una <= snd_nxt & snd_nxt <= snd_max);

invariant "una never passes the tail"
  una <= tail;

invariant "host delivery never passes una plus the window"
  delivered <= tail;

liveness "every byte is acknowledged in the end" una = LIMIT;
