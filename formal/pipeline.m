-- Engine state pipeline

const
  CONNS    : 2;
  UNA_MOD  : 8;
  CWND_MAX : 3;

  -- Select a removed bypass or stall: 0 none, 1 S2 compute, 2 S3 row,
  -- 3 previous write, 4 service stall
  MUTATION : 0;

type
  conn_t   : 0 .. CONNS - 1;
  una_t    : 0 .. UNA_MOD - 1;
  cwnd_t   : 1 .. CWND_MAX;
  flight_t : 0 .. CWND_MAX;
  kind_t   : enum { ACK, SERVICE };

  row_t : record
    una      : una_t;
    cwnd     : cwnd_t;
    flight   : flight_t;
    timer_on : boolean;
  end;

  -- Service checks that S1 forms and S2 uses
  check_t : record
    expired : boolean;
    pick    : boolean;
    mss_end : flight_t;
  end;

  -- One event in flight. expect is the reference row after this event,
  -- expect_send whether the reference picks a segment.
  token_t : record
    conn        : conn_t;
    kind        : kind_t;
    due         : boolean;
    expect      : row_t;
    expect_send : boolean;
    row         : row_t;
    check       : check_t;
    send        : boolean;
    start       : flight_t;
  end;

  write_t : record
    conn : conn_t;
    row  : row_t;
  end;

var
  ram       : array [conn_t] of row_t;
  reference : array [conn_t] of row_t;
  last_una  : array [conn_t] of una_t;

  -- S1: the event and the RAM output register
  s1_valid : boolean;
  s1       : token_t;
  ram_out  : row_t;

  -- S2 and S3
  s2_valid : boolean;
  s2       : token_t;
  s3_valid : boolean;
  s3       : token_t;

  -- Connection of the next service event
  service_next : conn_t;

  -- Row written on the previous edge
  prev_valid : boolean;
  prev       : write_t;

function service_check(row : row_t; due : boolean) : check_t;
var
  check : check_t;
begin
  check.expired := row.timer_on & due;
  check.pick := !check.expired & row.flight < row.cwnd;
  if check.pick then
    check.mss_end := row.flight + 1;
  else
    undefine check.mss_end;
  end;
  return check;
end;

function acknowledge(row : row_t) : row_t;
var
  next : row_t;
begin
  next := row;
  next.una := (row.una + 1) % UNA_MOD;
  if row.cwnd < CWND_MAX then
    next.cwnd := row.cwnd + 1;
  end;
  if row.flight > 0 then
    next.flight := row.flight - 1;
  end;
  next.timer_on := next.flight > 0;
  return next;
end;

-- Timeout or segment pick, on the row of S2 with the checks of S1
function service(row : row_t; check : check_t) : row_t;
var
  next : row_t;
begin
  next := row;
  if check.expired then
    next.cwnd := 1;
    next.flight := 0;
  elsif check.pick then
    next.flight := check.mss_end;
    next.timer_on := true;
  end;
  return next;
end;

procedure clock(issue : boolean; conn : conn_t; kind : kind_t; due : boolean);
var
  computed : row_t;
  held     : row_t;
  selected : row_t;
  read     : row_t;
  check    : check_t;
begin
  -- S3: check, emit una and write back
  if s3_valid then
    assert "row written equals the reference" s3.row = s3.expect;
    assert "segment picked as by the reference" s3.send = s3.expect_send;
    if s3.send then
      assert "segment starts at the reference flight" s3.start + 1 = s3.expect.flight;
    end;
    if s3.kind = ACK then
      assert "emitted una equals the reference" s3.row.una = s3.expect.una;
      assert "emitted una is monotonic"
        (s3.row.una + UNA_MOD - last_una[s3.conn]) % UNA_MOD = 1;
      last_una[s3.conn] := s3.row.una;
    end;
  end;

  -- S2: compute the new row
  if s2_valid then
    if s2.kind = ACK then
      computed := acknowledge(s2.row);
    else
      computed := service(s2.row, s2.check);
    end;
  else
    undefine computed;
  end;

  -- S1: hold the newest older row, then take the S2 result over it
  if s1_valid then
    if MUTATION != 2 & s3_valid & s3.conn = s1.conn then
      held := s3.row;
    elsif MUTATION != 3 & prev_valid & prev.conn = s1.conn then
      held := prev.row;
    else
      assert "no RAM read that met a write is used" !isundefined(ram_out.una);
      held := ram_out;
    end;
    if MUTATION != 1 & s2_valid & s2.conn = s1.conn then
      selected := computed;
    else
      selected := held;
    end;
    if s1.kind = SERVICE then
      check := service_check(held, s1.due);
    else
      undefine check;
    end;
  else
    undefine held;
    undefine selected;
    undefine check;
  end;

  -- S0: read the RAM, which gives no defined row when this edge writes it
  if issue & !(s3_valid & s3.conn = conn) then
    read := ram[conn];
  else
    undefine read;
  end;

  -- Edge: write back and advance every stage
  if s3_valid then
    ram[s3.conn] := s3.row;
    prev_valid := true;
    prev.conn := s3.conn;
    prev.row := s3.row;
  else
    prev_valid := false;
    undefine prev;
  end;

  s3_valid := s2_valid;
  if s2_valid then
    s3 := s2;
    s3.row := computed;
    undefine s3.check;
    if s2.kind = SERVICE then
      s3.send := s2.check.pick;
    else
      s3.send := false;
    end;
    if s3.send then
      s3.start := s2.row.flight;
    else
      undefine s3.start;
    end;
  else
    undefine s3;
  end;

  s2_valid := s1_valid;
  if s1_valid then
    s2 := s1;
    s2.row := selected;
    s2.check := check;
  else
    undefine s2;
  end;

  s1_valid := issue;
  if issue then
    s1.conn := conn;
    s1.kind := kind;
    if kind = ACK then
      reference[conn] := acknowledge(reference[conn]);
      s1.expect_send := false;
      undefine s1.due;
    else
      check := service_check(reference[conn], due);
      reference[conn] := service(reference[conn], check);
      s1.expect_send := check.pick;
      s1.due := due;
    end;
    s1.expect := reference[conn];
    undefine s1.row;
    undefine s1.check;
    undefine s1.send;
    undefine s1.start;
    ram_out := read;
  else
    undefine s1;
    undefine ram_out;
  end;
end;

startstate
begin
  for c : conn_t do
    ram[c].una := 0;
    ram[c].cwnd := CWND_MAX;
    ram[c].flight := 0;
    ram[c].timer_on := false;
    reference[c] := ram[c];
    last_una[c] := 0;
  end;
  service_next := 0;
  s1_valid := false;
  s2_valid := false;
  s3_valid := false;
  prev_valid := false;
  undefine s1;
  undefine s2;
  undefine s3;
  undefine prev;
  undefine ram_out;
end;

rule "idle"
  true
==>
begin
  clock(false, 0, ACK, false);
end;

ruleset conn : conn_t do
  rule "ack"
    true
  ==>
  begin
    clock(true, conn, ACK, false);
  end;
end;

-- Visit the connections in turn. Hold a service event back while S1
-- holds an event of its connection.
ruleset due : boolean do
  rule "service"
    MUTATION = 4 | !(s1_valid & s1.conn = service_next)
  ==>
  var
    conn : conn_t;
  begin
    conn := service_next;
    service_next := (service_next + 1) % CONNS;
    clock(true, conn, SERVICE, due);
  end;
end;

invariant "drained rows equal the reference"
  (!s1_valid & !s2_valid & !s3_valid) ->
    forall c : conn_t do ram[c] = reference[c] end;

-- Reach every forwarding path and both service outcomes
cover "S2 forward used"
  s1_valid & s2_valid & s2.conn = s1.conn;
cover "S3 forward used"
  s1_valid & s3_valid & s3.conn = s1.conn & !(s2_valid & s2.conn = s1.conn);
cover "previous write forward used"
  s1_valid & prev_valid & prev.conn = s1.conn
    & !(s2_valid & s2.conn = s1.conn) & !(s3_valid & s3.conn = s1.conn);
cover "service picks on a forwarded row"
  s2_valid & s2.kind = SERVICE & s2.check.pick & prev_valid & prev.conn = s2.conn;
cover "service expires on a forwarded row"
  s2_valid & s2.kind = SERVICE & s2.check.expired & prev_valid & prev.conn = s2.conn;
