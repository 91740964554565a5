-- Engine state pipeline

const
  CONNS    : 2;
  UNA_MOD  : 8;
  CWND_MAX : 3;

  -- Select a removed bypass: 0 none, 1 S2 compute, 2 S3 row, 3 previous write
  MUTATION : 0;

type
  conn_t : 0 .. CONNS - 1;
  una_t  : 0 .. UNA_MOD - 1;
  cwnd_t : 1 .. CWND_MAX;
  kind_t : enum { ACK, TIMEOUT, SERVICE };

  row_t : record
    una  : una_t;
    cwnd : cwnd_t;
  end;

  -- One event in flight. expect is the reference row after this event.
  token_t : record
    conn   : conn_t;
    kind   : kind_t;
    expect : row_t;
    row    : row_t;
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

  -- Row written on the previous edge
  prev_valid : boolean;
  prev       : write_t;

function apply(row : row_t; kind : kind_t) : row_t;
var
  next : row_t;
begin
  next := row;
  switch kind
  case ACK:
    next.una := (row.una + 1) % UNA_MOD;
    if row.cwnd < CWND_MAX then
      next.cwnd := row.cwnd + 1;
    end;
  case TIMEOUT:
    next.cwnd := 1;
  case SERVICE:
  end;
  return next;
end;

procedure clock(issue : boolean; conn : conn_t; kind : kind_t);
var
  computed : row_t;
  selected : row_t;
  read     : row_t;
begin
  -- S3: check, emit una and write back
  if s3_valid then
    assert "row written equals the reference" s3.row = s3.expect;
    if s3.kind = ACK then
      assert "emitted una equals the reference" s3.row.una = s3.expect.una;
      assert "emitted una is monotonic"
        (s3.row.una + UNA_MOD - last_una[s3.conn]) % UNA_MOD = 1;
      last_una[s3.conn] := s3.row.una;
    end;
  end;

  -- S2: compute the new row
  if s2_valid then
    computed := apply(s2.row, s2.kind);
  else
    undefine computed;
  end;

  -- S1: take the row from the youngest matching stage
  if s1_valid then
    if MUTATION != 1 & s2_valid & s2.conn = s1.conn then
      selected := computed;
    elsif MUTATION != 2 & s3_valid & s3.conn = s1.conn then
      selected := s3.row;
    elsif MUTATION != 3 & prev_valid & prev.conn = s1.conn then
      selected := prev.row;
    else
      selected := ram_out;
    end;
  else
    undefine selected;
  end;

  -- S0: read the RAM before this edge writes it
  if issue then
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
  else
    undefine s3;
  end;

  s2_valid := s1_valid;
  if s1_valid then
    s2 := s1;
    s2.row := selected;
  else
    undefine s2;
  end;

  s1_valid := issue;
  if issue then
    reference[conn] := apply(reference[conn], kind);
    s1.conn := conn;
    s1.kind := kind;
    s1.expect := reference[conn];
    undefine s1.row;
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
    reference[c] := ram[c];
    last_una[c] := 0;
  end;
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
  clock(false, 0, ACK);
end;

ruleset conn : conn_t; kind : kind_t do
  rule "issue"
    true
  ==>
  begin
    clock(true, conn, kind);
  end;
end;

invariant "drained rows equal the reference"
  (!s1_valid & !s2_valid & !s3_valid) ->
    forall c : conn_t do ram[c] = reference[c] end;

-- Reach every forwarding path
cover "S2 forward used"
  s1_valid & s2_valid & s2.conn = s1.conn;
cover "S3 forward used"
  s1_valid & s3_valid & s3.conn = s1.conn & !(s2_valid & s2.conn = s1.conn);
cover "previous write forward used"
  s1_valid & prev_valid & prev.conn = s1.conn
    & !(s2_valid & s2.conn = s1.conn) & !(s3_valid & s3.conn = s1.conn);
