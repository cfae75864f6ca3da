-- SIZES
const
  ADDRS : 2;              -- count words per buffer
  SAT : 2;                -- saturation count
  X : SAT + 1;            -- cell read while its word was written on the other port
  FIT_DELAY : 3;          -- idle cycles between the swap and the first count read
  CLEAR_CYCLES : ADDRS / 2;   -- both ports, one word each per cycle
  LONGEST : FIT_DELAY + ADDRS + 1 + CLEAR_CYCLES;

type
  bank : 0..1;
  address : 0..ADDRS-1;
  half : 0..1;            -- det[0]
  cell : 0..X;
  count : 0..SAT;
  word : array [half] of cell;
  read_stage : record
    valid : boolean;
    buf : bank;
    addr : address;
    side : half;
    data : word;
  end;
  write_stage : record
    valid : boolean;
    buf : bank;
    addr : address;
    data : word;
  end;
  phase : enum { CLEAN, FIT_WAIT, FITTING, DIRTY, CLEARING };

var
  mem : array [bank] of array [address] of word;
  expected : array [bank] of array [address] of array [half] of count;
  active : bank;
  read1 : read_stage;                   -- read sampled at the last edge
  read2 : read_stage;                   -- read data registered at the macro pins
  writes : array [0..2] of write_stage; -- port B word of this cycle and the two before
  frozen : phase;                       -- state of the buffer that is not active
  step : 0..FIT_DELAY+ADDRS;
  reset_clear : 0..CLEAR_CYCLES;        -- post-reset clear cycles still to run
  pending : boolean;
  hold : boolean;

-- CELLS
function bump(c : cell) : cell;
begin
  assert c != X "undefined read data reaches a count";
  return c = SAT ? SAT : c + 1;
end;

function clean_word(w : word) : boolean;
begin
  return w[0] != X & w[1] != X;
end;

procedure idle_read(var r : read_stage);
begin
  undefine r;
  r.valid := false;
end;

procedure idle_write(var w : write_stage);
begin
  undefine w;
  w.valid := false;
end;

-- PORT A READ
-- The macro does not order a read and a write of one address on one edge,
-- so the read returns X whenever port B writes the same word.
function port_a(b : bank; a : address) : word;
var w : word;
begin
  if writes[0].valid & writes[0].buf = b & writes[0].addr = a then
    cover "a read and a write meet on one word" true;
    w[0] := X;
    w[1] := X;
    return w;
  endif;
  return mem[b][a];
end;

-- FORWARDING
-- The youngest write still in flight to the same buffer and word wins.
function merge_source(r : read_stage) : word;
begin
  for k := 0 to 2 do
    if writes[k].valid & writes[k].buf = r.buf & writes[k].addr = r.addr then
      cover "forwarded over another half" writes[k].data[1 - r.side] != 0;
      cover "forwarded from three hits back" k = 2;
      return writes[k].data;
    endif;
  end;
  return r.data;
end;

-- Cycles the frozen buffer still needs before a swap can take it.
function remaining() : 0..LONGEST;
begin
  switch frozen
  case FIT_WAIT:
    return step + ADDRS + CLEAR_CYCLES;
  case FITTING:
    return ADDRS - step + CLEAR_CYCLES;
  case DIRTY:
    return CLEAR_CYCLES;
  case CLEARING:
    return CLEAR_CYCLES - step - 1;
  else
    return 0;
  endswitch;
end;

-- RESET
procedure reset_datapath();
begin
  for b : bank do
    for a : address do
      for h : half do
        mem[b][a][h] := X;
        expected[b][a][h] := 0;
      end;
    end;
  end;
  active := 0;
  idle_read(read1);
  idle_read(read2);
  for k := 0 to 2 do
    idle_write(writes[k]);
  end;
  frozen := CLEAN;
  undefine step;
  reset_clear := CLEAR_CYCLES;
  pending := false;
end;

-- START
ruleset held : boolean do
  startstate "power-up"
  begin
    reset_datapath();
    hold := held;
  end;
end;

-- ONE CORE CYCLE
ruleset hit : boolean; hit_addr : address; hit_side : half; strobe : boolean; toggle : boolean; reset : boolean do
  -- Word 1 takes det[0] hits only. It is there to show that forwarding stays
  -- within one word, and a second half would add states but no new case.
  rule "cycle"
    (hit | (hit_addr = 0 & hit_side = 0)) & !(hit_addr = 1 & hit_side = 1)
    & (!reset | (!hit & !strobe & !toggle))
  ==>
  var
    accept : boolean;
    frozen_buf : bank;
    sampled : word;
    fit_word : word;
    source : word;
    merged : write_stage;
    swap : boolean;
    before : 0..LONGEST;
    stalled : boolean;
    taken : boolean;
    port_a_users : 0..3;
    port_b_users : 0..3;
  begin
    if reset then
      cover "reset with writes in flight" writes[0].valid | read1.valid | read2.valid;
      reset_datapath();
    else
      accept := hit & reset_clear = 0;
      taken := strobe & reset_clear = 0;
      cover "hit dropped during the reset clear" hit & reset_clear > 0;
      cover "strobe ignored during the reset clear" strobe & reset_clear > 0;

      -- A held buffer stays DIRTY, so the swap waits for it too.
      swap := pending & frozen = CLEAN & reset_clear = 0;
      before := remaining();
      stalled := frozen = DIRTY & hold;
      frozen_buf := 1 - active;

      -- ports
      for b : bank do
        port_a_users := 0;
        port_b_users := 0;
        if accept & b = active then
          port_a_users := port_a_users + 1;
        endif;
        if frozen = FITTING & b = frozen_buf then
          port_a_users := port_a_users + 1;
        endif;
        if writes[0].valid & writes[0].buf = b then
          port_b_users := port_b_users + 1;
        endif;
        if reset_clear > 0 | (frozen = CLEARING & b = frozen_buf) then
          port_a_users := port_a_users + 1;
          port_b_users := port_b_users + 1;
        endif;
        assert port_a_users <= 1 & port_b_users <= 1 "two users on one macro port";
      end;

      -- reads on this edge
      if accept then
        sampled := port_a(active, hit_addr);
      endif;
      if frozen = FITTING then
        fit_word := port_a(frozen_buf, step);
        assert fit_word[0] = expected[frozen_buf][step][0] & fit_word[1] = expected[frozen_buf][step][1]
          "fit reads a count that is not the spot's";
      endif;

      -- increment from the pin register
      idle_write(merged);
      if read2.valid then
        source := merge_source(read2);
        assert clean_word(source) "undefined read data reaches a count";
        cover "count saturates" source[read2.side] = SAT;
        merged.valid := true;
        merged.buf := read2.buf;
        merged.addr := read2.addr;
        merged.data := source;
        merged.data[read2.side] := bump(source[read2.side]);
      endif;

      -- writes on this edge
      if writes[0].valid then
        mem[writes[0].buf][writes[0].addr] := writes[0].data;
      endif;
      for b : bank do
        if reset_clear > 0 | (frozen = CLEARING & b = frozen_buf) then
          for a : address do
            if a / 2 = (reset_clear > 0 ? CLEAR_CYCLES - reset_clear : step) then
              mem[b][a][0] := 0;
              mem[b][a][1] := 0;
            endif;
          end;
        endif;
      end;

      -- pipeline
      -- An older write to the word of a younger one can never be forwarded,
      -- so it is dropped from the history.
      writes[2] := writes[1];
      writes[1] := writes[0];
      writes[0] := merged;
      for k := 1 to 2 do
        for j := 0 to 1 do
          if j < k & writes[k].valid & writes[j].valid
             & writes[j].buf = writes[k].buf & writes[j].addr = writes[k].addr then
            idle_write(writes[k]);
          endif;
        end;
      end;
      read2 := read1;
      if accept then
        read1.valid := true;
        read1.buf := active;
        read1.addr := hit_addr;
        read1.side := hit_side;
        read1.data := sampled;
        expected[active][hit_addr][hit_side] := expected[active][hit_addr][hit_side] = SAT
          ? SAT : expected[active][hit_addr][hit_side] + 1;
      else
        idle_read(read1);
      endif;

      -- swap, in order with the hit stream
      if swap then
        cover "swap with writes to the old buffer in flight" read1.valid | read2.valid | writes[0].valid;
        for a : address do
          assert mem[frozen_buf][a][0] = 0 & mem[frozen_buf][a][1] = 0 "newly active buffer is not clear";
          expected[frozen_buf][a][0] := 0;
          expected[frozen_buf][a][1] := 0;
        end;
        active := frozen_buf;
        if FIT_DELAY = 0 then
          frozen := FITTING;
          step := 0;
        else
          frozen := FIT_WAIT;
          step := FIT_DELAY;
        endif;
      endif;

      -- frozen buffer
      if !swap then
        switch frozen
        case FIT_WAIT:
          if step <= 1 then
            frozen := FITTING;
            step := 0;
          else
            step := step - 1;
          endif;
        case FITTING:
          if step = ADDRS - 1 then
            -- The old counts are garbage from here on, so they become X
            -- until the clear and no stale count can go unnoticed.
            for a : address do
              mem[frozen_buf][a][0] := X;
              mem[frozen_buf][a][1] := X;
            end;
            undefine expected[frozen_buf];
            frozen := DIRTY;
            undefine step;
          else
            step := step + 1;
          endif;
        case DIRTY:
          cover "hold keeps a buffer past its fit" hold;
          if !hold then
            frozen := CLEARING;
            step := 0;
          endif;
        case CLEARING:
          if step = CLEAR_CYCLES - 1 then
            frozen := CLEAN;
            undefine step;
          else
            step := step + 1;
          endif;
        endswitch;
      endif;
      if reset_clear > 0 then
        reset_clear := reset_clear - 1;
      endif;

      -- strobe and hold
      cover "strobe while one is pending" taken & pending & !swap;
      pending := (pending & !swap) | taken;
      if toggle then
        hold := !hold;
      endif;

      -- progress
      if !stalled & before > 0 then
        assert remaining() < before "frozen buffer makes no progress";
      endif;
    endif;
  end;
end;

-- REACHED CASES
cover "a whole spot reaches saturation"
  exists a : address do exists h : half do expected[active][a][h] = SAT end end;
