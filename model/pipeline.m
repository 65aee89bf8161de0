-- CONSTANTS
const
  CLUSTERS: 2;
  STIM_DEPTH: 2;        -- stimulus FIFO, words stay until used
  RESP_DEPTH: 1;
  REQUEST_LIMIT: 2;     -- requests in flight that the sequencer allows

-- TYPES
type
  cluster_t: 0..CLUSTERS-1;
  read_t: enum { RD_NONE, RD_A0, RD_A1, RD_INPUT, RD_LANES };
  write_t: enum { WR_NONE, WR_A0, WR_A1, WR_COMPARE, WR_PUSH };
  target_t: enum { BANK, SRU };
  addr_t: 0..1;
  value_t: 0..3;
  tag_t: 0..1;
  delay_t: 0..CLUSTERS-1;
  window_t: 0..CLUSTERS+2;
  count_t: 0..REQUEST_LIMIT;

  slot_t: record
    read: read_t;       -- fills entry E of its cluster
    write: write_t;
    uses: boolean;      -- op names E as an operand
    sets: boolean;      -- op writes E
  end;
  bundle_t: array[cluster_t] of slot_t;

  read_msg: record
    read: read_t;
    cluster: cluster_t;
    wait: delay_t;
    value: value_t;
    expect: value_t;    -- word of the sequential run
  end;

  write_msg: record
    write: write_t;
    cluster: cluster_t;
    wait: delay_t;
    data: value_t;
    tag: tag_t;         -- compare: stream index, push: response index
  end;

  word_kind: enum { UNASSIGNED, INPUT, EXPECTED };
  stim_word: record
    kind: word_kind;
    tag: tag_t;
  end;
  resp_word: record
    data: value_t;
    tag: tag_t;
  end;

  op_msg: record
    active: boolean;
    sets: boolean;
    uses: boolean;
    result: value_t;
    expect: value_t;    -- E as the sequential run sees it
  end;

-- STATE
var
  in_bundle: bundle_t;                      -- input register, undefined when empty
  in_valid: boolean;
  disp_read: array[cluster_t] of read_msg;
  disp_write: array[cluster_t] of write_msg;
  disp_op: op_msg;
  disp_in, disp_cmp: 0..CLUSTERS;           -- stimulus words assigned at the end of cycle 2
  disp_push: 0..CLUSTERS;
  owed: delay_t;                            -- empty cycles still owed
  window: array[write_t] of window_t;       -- write scoreboard, by address
  fill_window: window_t;                    -- fill scoreboard, entry E of cluster 1
  seq: tag_t;
  busy: count_t;

  addr_reg: array[cluster_t] of read_msg;
  due: array[cluster_t] of array[0..2] of boolean;
  wr_op: array[cluster_t] of write_msg;
  wr_eval: array[cluster_t] of write_msg;
  wr_data: array[cluster_t] of write_msg;

  op_reg: op_msg;                           -- cluster 1 only
  operand_reg: op_msg;
  fill_reg: value_t;
  file: value_t;                            -- entry E

  station_read: array[target_t] of read_msg;
  station_write: array[target_t] of write_msg;
  macro_read: array[target_t] of read_msg;  -- word leaves the macro after the falling edge
  read_data: array[target_t] of read_msg;

  store: array[addr_t] of value_t;
  stim: array[0..STIM_DEPTH-1] of stim_word;
  resp: array[0..RESP_DEPTH-1] of resp_word;
  reserved: 0..RESP_DEPTH;
  stim_avail: 0..STIM_DEPTH;                -- unassigned words, a register of the SRU
  resp_space: 0..RESP_DEPTH;                -- free entries less reservations
  fail: boolean;

  stream_next: tag_t;
  stream_owed: 0..8;
  pop_next: tag_t;

  ref_store: array[addr_t] of value_t;
  ref_file: value_t;
  ref_fail: boolean;
  ref_use: tag_t;
  ref_push: tag_t;

-- HELPERS
function target_of_read(r: read_t): target_t;
begin
  if r = RD_A0 | r = RD_A1 then return BANK; end;
  return SRU;
end;

function target_of_write(w: write_t): target_t;
begin
  if w = WR_A0 | w = WR_A1 then return BANK; end;
  return SRU;
end;

function requests(b: bundle_t): count_t;
var n: count_t;
begin
  n := 0;
  if b[1].sets | b[1].write != WR_NONE then n := n + 1; end;
  for c: cluster_t do
    if b[c].read != RD_NONE then n := n + 1; end;
    if b[c].write != WR_NONE then n := n + 1; end;
  end;
  return n;
end;

function stim_uses(b: bundle_t): 0..8;
var n: 0..8;
begin
  n := 0;
  for c: cluster_t do
    if b[c].read = RD_INPUT then n := n + 1; end;
    if b[c].write = WR_COMPARE then n := n + 1; end;
  end;
  return n;
end;

function pushes(b: bundle_t): 0..CLUSTERS;
var n: 0..CLUSTERS;
begin
  n := 0;
  for c: cluster_t do
    if b[c].write = WR_PUSH then n := n + 1; end;
  end;
  return n;
end;

function stim_count(): 0..STIM_DEPTH;
var n: 0..STIM_DEPTH;
begin
  n := 0;
  for i: 0..STIM_DEPTH-1 do
    if !isundefined(stim[i].kind) then n := n + 1; end;
  end;
  return n;
end;

function unassigned(): 0..STIM_DEPTH;
var n: 0..STIM_DEPTH;
begin
  n := 0;
  for i: 0..STIM_DEPTH-1 do
    if !isundefined(stim[i].kind) then
      if stim[i].kind = UNASSIGNED then n := n + 1; end;
    end;
  end;
  return n;
end;

function resp_count(): 0..RESP_DEPTH;
var n: 0..RESP_DEPTH;
begin
  n := 0;
  for i: 0..RESP_DEPTH-1 do
    if !isundefined(resp[i].tag) then n := n + 1; end;
  end;
  return n;
end;

-- Takes the oldest word of one kind out of the stimulus FIFO and closes the gap.
procedure take_word(kind: word_kind; var tag: tag_t);
var found: boolean;
begin
  found := false;
  for i: 0..STIM_DEPTH-1 do
    if !found & !isundefined(stim[i].kind) then
      if stim[i].kind = kind then
        found := true;
        tag := stim[i].tag;
        for j: 0..STIM_DEPTH-2 do
          if j >= i then stim[j] := stim[j+1]; end;
        end;
        undefine stim[STIM_DEPTH-1];
      end;
    end;
  end;
  assert found "SRU queue empty when its word is used";
end;

procedure assign_words(kind: word_kind; n: 0..8);
var left: 0..8;
begin
  left := n;
  for i: 0..STIM_DEPTH-1 do
    if left > 0 & !isundefined(stim[i].kind) then
      if stim[i].kind = UNASSIGNED then
        stim[i].kind := kind;
        left := left - 1;
      end;
    end;
  end;
  assert left = 0 "stimulus word assigned before it arrived";
end;

function read_held(r: read_t): boolean;
begin
  switch r
    case RD_A0: return window[WR_A0] > 0;
    case RD_A1: return window[WR_A1] > 0;
    case RD_INPUT: return window[WR_COMPARE] > 0;
    case RD_LANES: return window[WR_COMPARE] > 0 | window[WR_PUSH] > 0;
  else
    return false;
  end;
end;

-- CLUSTER 1 OPERATIONS
procedure cluster_ops(gr_valid: boolean; gr_word: value_t);
var v: value_t;
begin
  -- operand bypass, newest source first
  if !isundefined(op_reg.active) then
    if op_reg.uses then
      if !isundefined(operand_reg.active) & operand_reg.sets then
        v := operand_reg.result;
      elsif gr_valid then
        v := gr_word;
      elsif !isundefined(fill_reg) then
        v := fill_reg;
      else
        v := file;
      end;
      assert v = op_reg.expect "operand register took the wrong word";
    end;
  end;

  -- file write ports, results ahead of the fill
  if !isundefined(operand_reg.active) then
    if operand_reg.sets then
      file := operand_reg.result;
    elsif !isundefined(fill_reg) then
      file := fill_reg;
    end;
    busy := busy - 1;
  elsif !isundefined(fill_reg) then
    file := fill_reg;
  end;

  if gr_valid then fill_reg := gr_word; else undefine fill_reg; end;
  operand_reg := op_reg;
  op_reg := disp_op;
  undefine disp_op;
end;

-- RETURNING READ DATA
procedure return_words();
var arrived: array[cluster_t] of boolean;
begin
  for c: cluster_t do arrived[c] := false; end;

  for t: target_t do
    if !isundefined(read_data[t].read) then
      alias m: read_data[t] do
        assert due[m.cluster][0] "read word with no read outstanding";
        assert m.value = m.expect "read returned the wrong word";
        arrived[m.cluster] := true;
        busy := busy - 1;
      end;
      undefine read_data[t];
    end;
  end;

  for c: cluster_t do
    assert arrived[c] = due[c][0] "read word lost";
    due[c][0] := due[c][1];
    due[c][1] := due[c][2];
    due[c][2] := false;
  end;
end;

-- TARGETS
procedure serve_targets();
var
  tag: tag_t;
  n: 0..RESP_DEPTH;
begin
  -- reads see the state ahead of this edge's writes
  if !isundefined(station_read[BANK].read) & !isundefined(station_write[BANK].write) then
    assert (station_read[BANK].read = RD_A0) != (station_write[BANK].write = WR_A0)
      "read and write of one address meet at the macro";
  end;

  read_data := macro_read;
  undefine macro_read;

  if !isundefined(station_read[BANK].read) then
    macro_read[BANK] := station_read[BANK];
    if station_read[BANK].read = RD_A0 then
      macro_read[BANK].value := store[0];
    else
      macro_read[BANK].value := store[1];
    end;
  end;

  if !isundefined(station_read[SRU].read) then
    macro_read[SRU] := station_read[SRU];
    if station_read[SRU].read = RD_INPUT then
      take_word(INPUT, tag);
      macro_read[SRU].value := tag;
    elsif fail then
      macro_read[SRU].value := 0;
    else
      macro_read[SRU].value := 1;
    end;
  end;

  if !isundefined(station_write[BANK].write) then
    alias m: station_write[BANK] do
      if m.write = WR_A0 then store[0] := m.data; else store[1] := m.data; end;
    end;
    busy := busy - 1;
  end;

  if !isundefined(station_write[SRU].write) then
    alias m: station_write[SRU] do
      if m.write = WR_COMPARE then
        take_word(EXPECTED, tag);
        assert tag = m.tag "compare used the wrong expected word";
        if m.data % 2 != tag % 2 then fail := true; end;
      else
        n := resp_count();
        assert n < RESP_DEPTH "push into a full response FIFO";
        resp[n].data := m.data;
        resp[n].tag := m.tag;
        reserved := reserved - 1;
      end;
    end;
    busy := busy - 1;
  end;

  undefine station_read;
  undefine station_write;
end;

-- CLUSTER LAUNCH
procedure launch();
var t: target_t;
begin
  for c: cluster_t do
    if !isundefined(addr_reg[c].read) then
      if addr_reg[c].wait = 0 then
        t := target_of_read(addr_reg[c].read);
        assert isundefined(station_read[t].read) "two reads meet at a station";
        station_read[t] := addr_reg[c];
        undefine addr_reg[c];
        due[c][2] := true;
      else
        addr_reg[c].wait := addr_reg[c].wait - 1;
      end;
    end;

    if !isundefined(wr_data[c].write) then
      if wr_data[c].wait = 0 then
        t := target_of_write(wr_data[c].write);
        assert isundefined(station_write[t].write) "two writes meet at a station";
        station_write[t] := wr_data[c];
        undefine wr_data[c];
      else
        wr_data[c].wait := wr_data[c].wait - 1;
      end;
    end;
  end;
end;

-- CLUSTER OP PIPELINE
procedure advance_clusters();
begin
  for c: cluster_t do
    if !isundefined(wr_eval[c].write) then
      assert isundefined(wr_data[c].write) "write data register still waiting";
      wr_data[c] := wr_eval[c];
    end;
    wr_eval[c] := wr_op[c];
    wr_op[c] := disp_write[c];

    if !isundefined(disp_read[c].read) then
      assert isundefined(addr_reg[c].read) "address register still waiting";
      addr_reg[c] := disp_read[c];
    end;
  end;
  undefine disp_read;
  undefine disp_write;

  -- the SRU applies the assignment of the dispatch register
  assign_words(INPUT, disp_in);
  assign_words(EXPECTED, disp_cmp);
  stim_avail := stim_avail - disp_in - disp_cmp;
  reserved := reserved + disp_push;
  resp_space := resp_space - disp_push;
  disp_in := 0;
  disp_cmp := 0;
  disp_push := 0;
end;

-- ISSUE
function hold(): boolean;
var held: boolean;
begin
  held := owed > 0;
  if in_valid then
    for c: cluster_t do
      if read_held(in_bundle[c].read) then held := true; end;
    end;
    if in_bundle[1].uses | in_bundle[1].sets then
      if fill_window > 0 then held := true; end;
    end;
    if stim_avail - disp_in - disp_cmp < stim_uses(in_bundle) then held := true; end;
    if resp_space - disp_push < pushes(in_bundle) then held := true; end;
  end;

  return held;
end;

procedure dispatch(held: boolean);
var
  dr, dw: array[cluster_t] of delay_t;
  most: delay_t;
  n_in, n_cmp: 0..CLUSTERS;
begin
  if owed > 0 then owed := owed - 1; end;
  for w: write_t do
    if window[w] > 0 then window[w] := window[w] - 1; end;
  end;
  if fill_window > 0 then fill_window := fill_window - 1; end;

  if !in_valid | held then return; end;

  -- launch delays
  most := 0;
  for c: cluster_t do
    dr[c] := 0;
    dw[c] := 0;
    for l: cluster_t do
      if l < c then
        if in_bundle[c].read != RD_NONE & in_bundle[l].read != RD_NONE then
          if target_of_read(in_bundle[c].read) = target_of_read(in_bundle[l].read) then
            dr[c] := dr[c] + 1;
          end;
        end;
      end;
    end;
    if dr[c] > most then most := dr[c]; end;
  end;
  for c: cluster_t do
    if most > 0 then dw[c] := most - 1; end;
    for l: cluster_t do
      if l < c then
        if in_bundle[c].write != WR_NONE & in_bundle[l].write != WR_NONE then
          if target_of_write(in_bundle[c].write) = target_of_write(in_bundle[l].write) then
            dw[c] := dw[c] + 1;
          end;
        end;
      end;
    end;
    if dw[c] > most then most := dw[c]; end;
  end;
  owed := most;

  -- stimulus assignment and response reservation
  n_in := 0;
  n_cmp := 0;
  for c: cluster_t do
    if in_bundle[c].read = RD_INPUT then n_in := n_in + 1; end;
    if in_bundle[c].write = WR_COMPARE then n_cmp := n_cmp + 1; end;
  end;
  disp_in := n_in;
  disp_cmp := n_cmp;
  disp_push := pushes(in_bundle);

  -- operation of cluster 1 sees E ahead of the bundle
  if in_bundle[1].sets | in_bundle[1].write != WR_NONE then
    disp_op.active := true;
    disp_op.sets := in_bundle[1].sets;
    disp_op.uses := in_bundle[1].uses;
    disp_op.result := seq * 2 + 1;
    disp_op.expect := ref_file;
    if in_bundle[1].sets then ref_file := seq * 2 + 1; end;
  end;

  -- reads see the state ahead of the bundle
  for c: cluster_t do
    if in_bundle[c].read != RD_NONE then
      disp_read[c].read := in_bundle[c].read;
      disp_read[c].cluster := c;
      disp_read[c].wait := dr[c];
      switch in_bundle[c].read
        case RD_A0: disp_read[c].expect := ref_store[0];
        case RD_A1: disp_read[c].expect := ref_store[1];
        case RD_INPUT:
          disp_read[c].expect := ref_use;
          ref_use := (ref_use + 1) % 2;
        case RD_LANES:
          if ref_fail then disp_read[c].expect := 0; else disp_read[c].expect := 1; end;
      end;
    end;
  end;

  -- the fill of cluster 1 comes after its operation
  if in_bundle[1].read != RD_NONE then
    ref_file := disp_read[1].expect;
    if fill_window < 2 + dr[1] then fill_window := 2 + dr[1]; end;
  end;

  -- writes in cluster order
  for c: cluster_t do
    if in_bundle[c].write != WR_NONE then
      disp_write[c].write := in_bundle[c].write;
      disp_write[c].cluster := c;
      disp_write[c].wait := dw[c];
      disp_write[c].data := seq * 2 + c;
      switch in_bundle[c].write
        case WR_A0: ref_store[0] := seq * 2 + c;
        case WR_A1: ref_store[1] := seq * 2 + c;
        case WR_COMPARE:
          disp_write[c].tag := ref_use;
          if c != ref_use % 2 then ref_fail := true; end;
          ref_use := (ref_use + 1) % 2;
        case WR_PUSH:
          disp_write[c].tag := ref_push;
          ref_push := (ref_push + 1) % 2;
      end;
      if window[in_bundle[c].write] < 2 + dw[c] then
        window[in_bundle[c].write] := 2 + dw[c];
      end;
    end;
  end;

  seq := (seq + 1) % 2;
  in_valid := false;
  undefine in_bundle;
end;

-- DMA
procedure dma(stim_valid: boolean; resp_ready: boolean);
var n: 0..STIM_DEPTH;
begin
  if stim_valid then
    n := stim_count();
    stim[n].kind := UNASSIGNED;
    stim[n].tag := stream_next;
    stream_next := (stream_next + 1) % 2;
    stream_owed := stream_owed - 1;
    stim_avail := stim_avail + 1;
  end;

  if resp_ready then
    assert resp[0].tag = pop_next "response words out of order";
    pop_next := (pop_next + 1) % 2;
    resp_space := resp_space + 1;
    for i: 0..RESP_DEPTH-1 do
      if i < RESP_DEPTH-1 then resp[i] := resp[i+1]; end;
    end;
    undefine resp[RESP_DEPTH-1];
  end;
end;

procedure edge(offer: boolean; bundle: bundle_t; stim_valid: boolean; resp_ready: boolean);
var
  held: boolean;
  gr_valid: boolean;
  gr_word: value_t;
begin
  held := hold();
  gr_valid := false;
  gr_word := 0;
  for t: target_t do
    if !isundefined(read_data[t].read) then
      if read_data[t].cluster = 1 then
        gr_valid := true;
        gr_word := read_data[t].value;
      end;
    end;
  end;
  cluster_ops(gr_valid, gr_word);

  return_words();
  serve_targets();
  launch();
  advance_clusters();
  dispatch(held);
  if offer & !in_valid then
    in_bundle := bundle;
    in_valid := true;
    busy := busy + requests(bundle);
    stream_owed := stream_owed + stim_uses(bundle);
  end;
  dma(stim_valid, resp_ready);
end;

-- START STATE
startstate
begin
  undefine in_bundle;
  in_valid := false;
  undefine disp_read;
  undefine disp_write;
  undefine disp_op;
  disp_in := 0;
  disp_cmp := 0;
  disp_push := 0;
  fill_window := 0;
  owed := 0;
  for w: write_t do window[w] := 0; end;
  seq := 0;
  busy := 0;

  undefine addr_reg;
  for c: cluster_t do
    for j: 0..2 do due[c][j] := false; end;
  end;
  undefine wr_op;
  undefine wr_eval;
  undefine wr_data;
  undefine op_reg;
  undefine operand_reg;
  undefine fill_reg;
  file := 0;
  ref_file := 0;

  undefine station_read;
  undefine station_write;
  undefine macro_read;
  undefine read_data;

  for a: addr_t do store[a] := 0; ref_store[a] := 0; end;
  undefine stim;
  undefine resp;
  reserved := 0;
  stim_avail := 0;
  resp_space := RESP_DEPTH;
  fail := false;

  stream_next := 0;
  stream_owed := 0;
  pop_next := 0;
  ref_fail := false;
  ref_use := 0;
  ref_push := 0;
end;

-- RULES
function read0(i: 0..3): read_t;
begin
  switch i
    case 0: return RD_NONE;
    case 1: return RD_A0;
    case 2: return RD_A1;
  else
    return RD_INPUT;
  end;
end;

function write0(i: 0..4): write_t;
begin
  switch i
    case 0: return WR_NONE;
    case 1: return WR_A0;
    case 2: return WR_A1;
    case 3: return WR_COMPARE;
  else
    return WR_PUSH;
  end;
end;

function read1(i: 0..2): read_t;
begin
  switch i
    case 0: return RD_NONE;
    case 1: return RD_A0;
  else
    return RD_INPUT;
  end;
end;

function write1(i: 0..2): write_t;
begin
  switch i
    case 0: return WR_NONE;
    case 1: return WR_A0;
  else
    return WR_COMPARE;
  end;
end;

function make_bundle(r0: 0..3; w0: 0..4; r1: 0..2; w1: 0..2; op: 0..3): bundle_t;
var b: bundle_t;
begin
  b[0].read := read0(r0); b[0].write := write0(w0);
  b[0].uses := false; b[0].sets := false;
  b[1].read := read1(r1); b[1].write := write1(w1);
  b[1].sets := op % 2 = 1;
  b[1].uses := op >= 2;
  return b;
end;

function dma_ok(stim_valid: boolean; resp_ready: boolean): boolean;
begin
  return (!stim_valid | (stream_owed > 0 & stim_count() < STIM_DEPTH))
       & (!resp_ready | resp_count() > 0);
end;

-- The sequencer offers only bundles that fit the FIFOs, because a larger one is held forever.
-- An operand of an inactive operation is not read, so that choice is left out.
function offer_ok(r0: 0..3; w0: 0..4; r1: 0..2; w1: 0..2; op: 0..3): boolean;
var n: 0..5;
begin
  if op = 2 & w1 = 0 then return false; end;
  n := (r0 = 0 ? 0 : 1) + (w0 = 0 ? 0 : 1) + (r1 = 0 ? 0 : 1) + (w1 = 0 ? 0 : 1)
     + ((op % 2 = 1 | w1 != 0) ? 1 : 0);
  return n > 0
       & busy + n <= REQUEST_LIMIT
       & (r0 = 3 ? 1 : 0) + (w0 = 3 ? 1 : 0) + (r1 = 2 ? 1 : 0) + (w1 = 2 ? 1 : 0) <= STIM_DEPTH;
end;

-- A cycle that offers a bundle has the DMA moving words both ways where it can, so DMA stalls fall in cycles without an offer.
ruleset r0: 0..3; w0: 0..4; r1: 0..2; w1: 0..2; op: 0..3 do
  rule "bundle"
    offer_ok(r0, w0, r1, w1, op)
  ==>
    edge(true, make_bundle(r0, w0, r1, w1, op), stream_owed > 0 & stim_count() < STIM_DEPTH, resp_count() > 0);
  end;
end;

ruleset stim_valid: boolean; resp_ready: boolean do
  rule "no bundle"
    dma_ok(stim_valid, resp_ready)
  ==>
  var b: bundle_t;
  begin
    undefine b;
    edge(false, b, stim_valid, resp_ready);
  end;
end;

-- PROPERTIES
invariant "store and fail flags match the sequential run when idle"
  busy = 0 -> (store = ref_store & fail = ref_fail);

invariant "response space never overbooked"
  resp_count() + reserved <= RESP_DEPTH;

invariant "SRU registers agree with the FIFOs"
  stim_avail = unassigned() & resp_space = RESP_DEPTH - resp_count() - reserved;

invariant "entry E matches the sequential run when idle"
  (busy = 0 & isundefined(fill_reg)) -> file = ref_file;

liveness "a held bundle is dispatched"
  !in_valid;
