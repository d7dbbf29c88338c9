-- histogram read-modify-write pipeline of one SRAM port, cycle by cycle: banks 0 and 1
-- of the port's four, two bins in bank 0 and one in bank 1, each in two halves

const
  NBANK: 2;
  NBIN: 2;
  NBIN_USED1: 1;
  -- counts saturate at CMAX, and CMAX + 1 stands for any value (BAD), such as
  -- a word written from an undriven bus
  CMAX: 2;
  QDEPTH: 1;
  TDEPTH: 2;

  -- round of hist_pkg: read slots 0 to 3, write slots 5 to 8, spares 4 and 9
  ROUND: 10;
  NSLOT: 4;
  SPARE_FIRST: 4;
  WRITE_PHASE: 5;
  DECIDE_PHASE: 8;
  SPARE_SECOND: 9;

  -- edges from a bank's decision to the device taking a read address, to the
  -- read data back at the bank and to the device taking write data; a read
  -- taken before the data of an earlier write to its word returns the old word
  RSAMPLE: 4;
  RLAT: 10;
  WLAND: 6;

  -- cycles an entry stays in the table after its write decision
  HOLD: 5;

  -- planted faults, selected by make planted-histogram; 0 is the RTL
  FAULT: 0;
  FAULT_NO_FORWARD: 1;
  FAULT_PICK_IN_READ_SLOT: 2;
  FAULT_READY_EARLY: 3;
  FAULT_CLEAR_DONE_EARLY: 4;
  FAULT_ANY_BIN: 5;
  FAULT_READ_SLOT_CLEARS: 6;
  FAULT_SPARE_CLEARS: 7;
  FAULT_READOUT_UNSEEN: 8;
  FAULT_NO_FENCE_RESEND: 9;
  FAULT_NO_CLEAR_RESEND: 10;
  FAULT_NO_BUMP: 11;
  FAULT_WRITE_KEEPS_DATA: 12;
  FAULT_FENCE_AGAIN: 13;
  FAULT_RETURN_TO_FIRST: 14;
  FAULT_BANK1_UNSEEN: 15;
  FAULT_CLEAR_AT_OPEN: 16;
  FAULT_READ_WHILE_FENCING: 17;
  FAULT_OTHER_HALF: 18;
  FAULT_HOLD_3: 19;
  FAULT_HOLD_4: 20;
  FAULT_HOLD_10: 21;
  FAULT_EARLY_RETURN: 22;
  FAULT_READOUT_TAKES_USED_SLOT: 23;

type
  bank_t: 0..NBANK-1;
  bin_t: 0..NBIN-1;
  half_t: 0..1;
  count_t: 0..CMAX+1;
  phase_t: 0..ROUND-1;
  round_t: 0..3;
  qidx_t: 0..QDEPTH-1;
  qcount_t: 0..QDEPTH;
  tidx_t: 0..TDEPTH-1;
  tcount_t: 0..TDEPTH;
  hold_t: 0..2*HOLD;
  clear_t: 0..NBIN;
  rage_t: 1..RLAT;
  wage_t: 1..WLAND-1;

  token_kind_t: enum { INCREMENT, FENCE };
  token_t: record
    kind: token_kind_t;
    half: half_t;
    bin: bin_t;
  end;

  queue_t: record
    count: qcount_t;
    item: array [qidx_t] of token_t;
  end;

  entry_state_t: enum { WAIT, DATA, WRITTEN };
  entry_t: record
    half: half_t;
    bin: bin_t;
    state: entry_state_t;
    value: count_t;
    hold: hold_t;
  end;

  table_t: record
    count: tcount_t;
    entry: array [tidx_t] of entry_t;
    -- the other entry held the same bin when the waiting one was taken
    same_bin: boolean;
  end;

  -- write-back chosen in the cycle before the write slot
  pick_t: record
    valid: boolean;
    index: tidx_t;
    half: half_t;
    bin: bin_t;
    value: count_t;
  end;

  -- entry and forwarding chosen in the cycle before the read slot
  look_t: record
    valid: boolean;
    index: tidx_t;
    forward: boolean;
    value: count_t;
  end;

  half_state_t: enum { IDLE, DRAIN, READY, CLEARING };

  read_kind_t: enum { RMW, READOUT };
  read_t: record
    valid: boolean;
    kind: read_kind_t;
    bank: bank_t;
    half: half_t;
    bin: bin_t;
    value: count_t;
  end;

  write_t: record
    valid: boolean;
    bank: bank_t;
    half: half_t;
    bin: bin_t;
    value: count_t;
  end;

  command_t: record
    valid: boolean;
    half: half_t;
  end;

  bank_state_t: record
    table: table_t;
    half: array [half_t] of half_state_t;
    -- the last fence taken; its frame number stands as the half it closed,
    -- since a repeated fence never outlives the next swap
    fence_seen: boolean;
    fence_half: half_t;
    clear_addr: clear_t;
    pick: pick_t;
    look: look_t;
  end;

  control_t: enum { FREE, FENCING, READOUT_OPEN, CLEARING_OPEN };

var
  phase: phase_t;
  -- the round number only picks the owner of each spare, so it is kept only
  -- while a bank clears and is any value when a clear starts
  round: round_t;
  group_write: boolean;
  queue: array [bank_t] of queue_t;
  command: array [bank_t] of command_t;
  request: boolean;
  bank: array [bank_t] of bank_state_t;
  rpipe: array [rage_t] of read_t;
  wpipe: array [wage_t] of write_t;
  sram: array [half_t] of array [bank_t] of array [bin_t] of count_t;

  current: half_t;
  control: control_t;
  fence_owed: boolean;
  clear_owed: boolean;
  invalid: array [half_t] of boolean;

  -- resets and increments stop for good once this is set, so progress is
  -- judged without their help
  settled: boolean;

  -- ghost: increments sent to each bin of a checked half since it became current
  sent: array [half_t] of array [bank_t] of array [bin_t] of count_t;

function bins_of(b: bank_t): clear_t;
begin
  if b = 0 then return NBIN; endif;
  return NBIN_USED1;
end;

function bump(c: count_t): count_t;
begin
  if c >= CMAX then return c; endif;
  return c + 1;
end;

function add_sat(a: count_t; n: 0..TDEPTH+QDEPTH): count_t;
begin
  if a = CMAX + 1 then return a; endif;
  if a + n > CMAX then return CMAX; endif;
  return a + n;
end;

function hold_after_write(): hold_t;
begin
  if FAULT = FAULT_HOLD_3 then return HOLD - 2; endif;
  if FAULT = FAULT_HOLD_4 then return HOLD - 1; endif;
  if FAULT = FAULT_HOLD_10 then return 2 * HOLD; endif;
  return HOLD;
end;

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.kind;
  undefine r.bank;
  undefine r.half;
  undefine r.bin;
  undefine r.value;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.bank;
  undefine w.half;
  undefine w.bin;
  undefine w.value;
end;

procedure clear_pick(var p: pick_t);
begin
  p.valid := false;
  undefine p.index;
  undefine p.half;
  undefine p.bin;
  undefine p.value;
end;

procedure clear_look(var l: look_t);
begin
  l.valid := false;
  undefine l.index;
  undefine l.forward;
  undefine l.value;
end;

procedure clear_command(var c: command_t);
begin
  c.valid := false;
  undefine c.half;
end;

procedure flush_queue(var q: queue_t);
begin
  q.count := 0;
  undefine q.item;
end;

procedure clear_table(var t: table_t);
begin
  t.count := 0;
  undefine t.entry;
  undefine t.same_bin;
end;

procedure pop_queue(var q: queue_t);
begin
  for i: qidx_t do
    if i + 1 < q.count then
      q.item[i] := q.item[i + 1];
    endif;
  endfor;
  q.count := q.count - 1;
  undefine q.item[q.count];
end;

procedure push_queue(var q: queue_t; k: token_kind_t; h: half_t; x: bin_t);
begin
  q.item[q.count].kind := k;
  q.item[q.count].half := h;
  if k = INCREMENT then
    q.item[q.count].bin := x;
  else
    undefine q.item[q.count].bin;
  endif;
  q.count := q.count + 1;
end;

procedure retire_front(var t: table_t);
begin
  for i: tidx_t do
    if i + 1 < t.count then
      t.entry[i] := t.entry[i + 1];
    endif;
  endfor;
  t.count := t.count - 1;
  undefine t.entry[t.count];
end;

function table_has_half(t: table_t; h: half_t): boolean;
begin
  for i: tidx_t do
    if i < t.count then
      if t.entry[i].half = h then return true; endif;
    endif;
  endfor;
  return false;
end;

function bank_writing(b: bank_t): boolean;
begin
  for a: wage_t do
    if wpipe[a].valid then
      if wpipe[a].bank = b then return true; endif;
    endif;
  endfor;
  return false;
end;

function bank_clearing(b: bank_t): boolean;
begin
  return bank[b].half[0] = CLEARING | bank[b].half[1] = CLEARING;
end;

function port_clearing(): boolean;
begin
  for b: bank_t do
    if bank_clearing(b) then return true; endif;
  endfor;
  return false;
end;

function increment_waiting(): boolean;
begin
  for b: bank_t do
    if queue[b].count > 0 & (FAULT != FAULT_BANK1_UNSEEN | b = 0) then
      if queue[b].item[0].kind = INCREMENT then return true; endif;
    endif;
  endfor;
  return false;
end;

-- In the round's decision a clear gives way to waiting increments once they
-- have waited 63 rounds. The wait may end in any round here, which covers
-- every length of it.
function wait_may_end(): boolean;
begin
  return phase = DECIDE_PHASE & port_clearing() & increment_waiting() & !request;
end;

-- newest value of a bin: youngest table entry holding data, else the
-- youngest write still in the device pipeline, else the array
function newest(b: bank_t; h: half_t; x: bin_t): count_t;
begin
  for j := TDEPTH - 1 to 0 by -1 do
    if j < bank[b].table.count then
      if bank[b].table.entry[j].half = h & bank[b].table.entry[j].bin = x
         & bank[b].table.entry[j].state != WAIT then
        return bank[b].table.entry[j].value;
      endif;
    endif;
  endfor;
  for a: wage_t do
    if wpipe[a].valid then
      if wpipe[a].bank = b & wpipe[a].half = h & wpipe[a].bin = x then
        return wpipe[a].value;
      endif;
    endif;
  endfor;
  return sram[h][b][x];
end;

function pending(b: bank_t; h: half_t; x: bin_t): 0..TDEPTH+QDEPTH;
var n: 0..TDEPTH+QDEPTH;
begin
  n := 0;
  for i: tidx_t do
    if i < bank[b].table.count then
      if bank[b].table.entry[i].half = h & bank[b].table.entry[i].bin = x
         & bank[b].table.entry[i].state = WAIT then
        n := n + 1;
      endif;
    endif;
  endfor;
  for i: qidx_t do
    if i < queue[b].count then
      if queue[b].item[i].kind = INCREMENT & queue[b].item[i].half = h
         & queue[b].item[i].bin = x then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function all_banks(h: half_t; s: half_state_t): boolean;
begin
  for b: bank_t do
    if bank[b].half[h] != s then return false; endif;
  endfor;
  return true;
end;

function queues_have_room(): boolean;
begin
  for b: bank_t do
    if queue[b].count = QDEPTH then return false; endif;
  endfor;
  return true;
end;

function commands_idle(): boolean;
begin
  for b: bank_t do
    if command[b].valid then return false; endif;
  endfor;
  return true;
end;

function fence_queued(b: bank_t; h: half_t): boolean;
begin
  for i: qidx_t do
    if i < queue[b].count then
      if queue[b].item[i].kind = FENCE & queue[b].item[i].half = h then return true; endif;
    endif;
  endfor;
  return false;
end;

function readout_busy(): boolean;
begin
  if request then return true; endif;
  for a: rage_t do
    if rpipe[a].valid then
      if rpipe[a].kind = READOUT then return true; endif;
    endif;
  endfor;
  return false;
end;

function pick_phase(b: bank_t): phase_t;
begin
  if FAULT = FAULT_PICK_IN_READ_SLOT then return b; endif;
  return WRITE_PHASE - 1 + b;
end;

function spare_bank(p: phase_t; r: round_t): 0..3;
begin
  if p = SPARE_FIRST then return r; endif;
  return (r + 2) % 4;
end;

-- write-back that the write slot would take: the oldest entry with data,
-- and no entry behind a waiting one
function live_pick(t: table_t): pick_t;
var p: pick_t; stop: boolean;
begin
  clear_pick(p);
  stop := false;
  for i: tidx_t do
    if !stop & i < t.count then
      if t.entry[i].state = WAIT then
        stop := true;
      elsif t.entry[i].state = DATA then
        stop := true;
        p.valid := true;
        p.index := i;
        p.half := t.entry[i].half;
        p.bin := t.entry[i].bin;
        p.value := t.entry[i].value;
      endif;
    endif;
  endfor;
  return p;
end;

-- entry that returning data fills and its forwarding: the oldest waiting
-- entry takes the other entry's count when it held the same bin at the time
-- the waiting entry was taken and still holds data
function live_look(t: table_t): look_t;
var l: look_t; found: boolean;
begin
  clear_look(l);
  found := false;
  for i: tidx_t do
    if !found & i < t.count then
      if t.entry[i].state = WAIT then
        found := true;
        l.valid := true;
        l.index := i;
        if FAULT = FAULT_RETURN_TO_FIRST then l.index := 0; endif;
        l.forward := false;
        if FAULT != FAULT_NO_FORWARD & t.same_bin & t.count = 2 then
          if t.entry[1 - i].state != WAIT then
            l.forward := true;
            l.value := t.entry[1 - i].value;
          endif;
        endif;
      endif;
    endif;
  endfor;
  return l;
end;

-- read data back at the bank, with the choice registered a cycle earlier
procedure read_return(r: read_t);
var base: count_t; l: look_t;
begin
  alias t: bank[r.bank].table do
  alias k: bank[r.bank].look do
  if r.kind = RMW then
    if phase != r.bank then error "read data outside the read slot"; endif;
    l := live_look(t);
    if !k.valid | !l.valid then error "read data with no waiting entry"; endif;
    if k.index != l.index | k.forward != l.forward
       | (k.forward & k.value != l.value) then
      error "return entry chosen ahead differs from the read slot";
    endif;
    if t.entry[k.index].half != r.half | t.entry[k.index].bin != r.bin then
      error "read data returns out of order";
    endif;
    if k.forward then base := k.value; else base := r.value; endif;
    if !invalid[r.half] & base != newest(r.bank, r.half, r.bin) then
      error "read returns a stale count";
    endif;
    if FAULT = FAULT_NO_BUMP then
      t.entry[k.index].value := base;
    else
      t.entry[k.index].value := bump(base);
    endif;
    t.entry[k.index].state := DATA;
    undefine t.same_bin;
  endif;
  endalias;
  endalias;
end;

procedure start_clear_write(var w: write_t; b: bank_t);
begin
  for h: half_t do
    if bank[b].half[h] = CLEARING & bank[b].clear_addr < bins_of(b) & !w.valid then
      w.valid := true;
      w.bank := b;
      w.half := h;
      w.bin := bank[b].clear_addr;
      w.value := 0;
      bank[b].clear_addr := bank[b].clear_addr + 1;
    endif;
  endfor;
end;

procedure sram_cycle(wait_over: boolean; start_round: round_t);
var
  newread: read_t;
  newwrite: write_t;
  next_half: array [bank_t] of array [half_t] of half_state_t;
  next_pick: array [bank_t] of pick_t;
  next_look: array [bank_t] of look_t;
  live: pick_t;
  h: half_t;
  x: bin_t;
  used: boolean;
  read_round: boolean;
begin
  clear_read(newread);
  clear_write(newwrite);

  -- look-ahead choices from the registered table, taken at the next edge
  for b: bank_t do
    clear_pick(next_pick[b]);
    clear_look(next_look[b]);
    if phase = pick_phase(b) then
      next_pick[b] := live_pick(bank[b].table);
    endif;
    if phase = (b + ROUND - 1) % ROUND then
      next_look[b] := live_look(bank[b].table);
    endif;
  endfor;

  -- half state changes, from the registered state
  for b: bank_t do
    for hh: half_t do
      next_half[b][hh] := bank[b].half[hh];
      if bank[b].half[hh] = DRAIN
         & (FAULT = FAULT_READY_EARLY | !table_has_half(bank[b].table, hh)) then
        next_half[b][hh] := READY;
      elsif bank[b].half[hh] = CLEARING & bank[b].clear_addr = bins_of(b)
         & (FAULT = FAULT_CLEAR_DONE_EARLY | !bank_writing(b)) then
        next_half[b][hh] := IDLE;
      endif;
    endfor;
    if command[b].valid then
      h := command[b].half;
      if bank[b].half[h] = READY & bank[b].fence_seen & bank[b].fence_half = h then
        if control != CLEARING_OPEN then error "clear before acknowledge"; endif;
        if isundefined(round) then round := start_round; endif;
        next_half[b][h] := CLEARING;
        bank[b].clear_addr := 0;
      elsif bank[b].half[h] = DRAIN then
        error "clear arrives before readout";
      endif;
      clear_command(command[b]);
    endif;
  endfor;

  -- write slot: the registered write-back, else the next clear address
  for b: bank_t do
    alias t: bank[b].table do
    alias p: bank[b].pick do
    if phase = WRITE_PHASE + b then
      live := live_pick(t);
      if p.valid != live.valid
         | (p.valid & (p.index != live.index | p.value != live.value)) then
        error "write-back chosen ahead differs from the write slot";
      endif;
      if p.valid then
        newwrite.valid := true;
        newwrite.bank := b;
        newwrite.half := p.half;
        newwrite.bin := p.bin;
        newwrite.value := p.value;
        if FAULT != FAULT_WRITE_KEEPS_DATA then
          t.entry[p.index].state := WRITTEN;
          t.entry[p.index].hold := hold_after_write();
        endif;
      else
        start_clear_write(newwrite, b);
      endif;
      clear_pick(p);
    endif;
    endalias;
    endalias;
  endfor;

  -- read data back at the bank
  if FAULT = FAULT_EARLY_RETURN then
    if rpipe[RLAT - 1].valid then
      read_return(rpipe[RLAT - 1]);
      clear_read(rpipe[RLAT - 1]);
    endif;
  elsif rpipe[RLAT].valid then
    read_return(rpipe[RLAT]);
  endif;

  for b: bank_t do
    alias t: bank[b].table do

    -- retire written entries, oldest first; the read slot sees the
    -- entry that leaves in this cycle as free
    if t.count > 0 then
      if t.entry[0].state = WRITTEN & t.entry[0].hold = 0 then
        retire_front(t);
      endif;
    endif;
    for i: tidx_t do
      if i < t.count then
        if t.entry[i].state = WRITTEN & t.entry[i].hold > 0 then
          t.entry[i].hold := t.entry[i].hold - 1;
        endif;
      endif;
    endfor;

    -- read slot: a fence always, an increment only in a reading round, a
    -- clear address only in a writing round
    if phase = b then
      clear_look(bank[b].look);
      used := false;
      if queue[b].count > 0 then
        h := queue[b].item[0].half;
        if queue[b].item[0].kind = FENCE then
          if FAULT = FAULT_OTHER_HALF then h := 1 - h; endif;
          -- a fence that this bank has taken comes again after a reset
          if !bank[b].fence_seen | bank[b].fence_half != h | FAULT = FAULT_FENCE_AGAIN then
            if bank[b].half[h] != IDLE then error "fence refused"; endif;
            next_half[b][h] := DRAIN;
            bank[b].fence_seen := true;
            bank[b].fence_half := h;
          endif;
          pop_queue(queue[b]);
        elsif !group_write then
          if bank[b].half[h] != IDLE then
            error "increment arrives behind the fence of its half";
          endif;
          if t.count = TDEPTH then
            error "increment waits for a table entry";
          endif;
          x := queue[b].item[0].bin;
          t.same_bin := t.count = 1 & t.entry[0].half = h
                        & (t.entry[0].bin = x | FAULT = FAULT_ANY_BIN);
          t.entry[t.count].half := h;
          t.entry[t.count].bin := x;
          t.entry[t.count].state := WAIT;
          undefine t.entry[t.count].value;
          undefine t.entry[t.count].hold;
          t.count := t.count + 1;
          newread.valid := true;
          newread.kind := RMW;
          newread.bank := b;
          newread.half := h;
          newread.bin := x;
          used := true;
          pop_queue(queue[b]);
        endif;
      endif;
      if !used & (group_write | FAULT = FAULT_READ_SLOT_CLEARS) then
        start_clear_write(newwrite, b);
      endif;
    endif;

    -- spares carry clear writes in a writing round, each to one bank in turn
    if (phase = SPARE_FIRST | phase = SPARE_SECOND) & bank_clearing(b)
       & (group_write | FAULT = FAULT_SPARE_CLEARS) then
      if spare_bank(phase, round) = b then
        start_clear_write(newwrite, b);
      endif;
    endif;

    endalias;
  endfor;

  -- a read slot of a reading round that no bank uses carries the readout read
  if phase < NSLOT & !group_write & request
     & ((!newread.valid & !newwrite.valid) | FAULT = FAULT_READOUT_TAKES_USED_SLOT) then
    if newread.valid | newwrite.valid then error "two accesses in one slot"; endif;
    newread.valid := true;
    newread.kind := READOUT;
    newread.half := 1 - current;
    request := false;
  endif;

  -- every turn of the data bus has an idle cycle
  if newread.valid & newwrite.valid then error "two accesses in one slot"; endif;
  if newread.valid & wpipe[1].valid then error "read right after a write"; endif;
  if newwrite.valid & rpipe[1].valid then error "write right after a read"; endif;

  -- the next round reads when an increment or a readout read waits, except
  -- that waiting increments leave a clear alone until their wait runs out
  if phase = DECIDE_PHASE then
    read_round := (request & FAULT != FAULT_READOUT_UNSEEN)
                  | (increment_waiting() & (!port_clearing() | wait_over));
    group_write := !read_round;
  endif;

  for b: bank_t do
    bank[b].half := next_half[b];
    if phase = pick_phase(b) then
      bank[b].pick := next_pick[b];
    endif;
    if next_look[b].valid then
      bank[b].look := next_look[b];
    endif;
  endfor;

  -- next clock edge: shift the read pipeline and sample the address that
  -- reaches the device, then land the oldest write
  for a := RLAT to 2 by -1 do
    rpipe[a] := rpipe[a - 1];
  endfor;
  rpipe[1] := newread;
  if rpipe[RSAMPLE].valid then
    alias r: rpipe[RSAMPLE] do
    if r.kind = RMW then
      for a := 3 to WLAND - 1 do
        if wpipe[a].valid then
          if wpipe[a].bank = r.bank & wpipe[a].half = r.half & wpipe[a].bin = r.bin then
            error "read taken while the data of a write to its word is on its way";
          endif;
        endif;
      endfor;
      r.value := sram[r.half][r.bank][r.bin];
    else
      if !all_banks(r.half, READY) then
        error "readout read of a half that is not ready";
      endif;
      clear_read(r);
    endif;
    endalias;
  endif;

  if wpipe[WLAND - 1].valid then
    alias w: wpipe[WLAND - 1] do
    if control = READOUT_OPEN & w.half = 1 - current & !invalid[w.half] then
      error "a write lands in a half under readout";
    endif;
    sram[w.half][w.bank][w.bin] := w.value;
    endalias;
  endif;
  for a := WLAND - 1 to 2 by -1 do
    wpipe[a] := wpipe[a - 1];
  endfor;
  wpipe[1] := newwrite;

  if phase = ROUND - 1 then
    phase := 0;
    if !isundefined(round) then round := (round + 1) % 4; endif;
  else
    phase := phase + 1;
  endif;
  if !port_clearing() then undefine round; endif;
end;

-- the values of a half that is no longer checked become BAD, so states that
-- differ only there are one state
procedure forget_half(h: half_t);
begin
  for b: bank_t do
    for x: bin_t do
      if x < bins_of(b) then
        sram[h][b][x] := CMAX + 1;
        undefine sent[h][b][x];
      endif;
    endfor;
    for i: tidx_t do
      if i < bank[b].table.count then
        if bank[b].table.entry[i].half = h & bank[b].table.entry[i].state != WAIT then
          bank[b].table.entry[i].value := CMAX + 1;
        endif;
      endif;
    endfor;
    if bank[b].pick.valid then
      if bank[b].pick.half = h then bank[b].pick.value := CMAX + 1; endif;
    endif;
    if bank[b].look.valid then
      if bank[b].look.forward
         & bank[b].table.entry[bank[b].look.index].half = h then
        bank[b].look.value := CMAX + 1;
      endif;
    endif;
  endfor;
  for a: rage_t do
    if rpipe[a].valid then
      if rpipe[a].half = h & !isundefined(rpipe[a].value) then
        rpipe[a].value := CMAX + 1;
      endif;
    endif;
  endfor;
  for a: wage_t do
    if wpipe[a].valid then
      if wpipe[a].half = h then
        wpipe[a].value := CMAX + 1;
      endif;
    endif;
  endfor;
end;

procedure flag_frames();
begin
  invalid[current] := true;
  forget_half(current);
  if control = FENCING | control = READOUT_OPEN then
    invalid[1 - current] := true;
    forget_half(1 - current);
  endif;
end;

procedure resend_open_token();
begin
  if control = FENCING & FAULT != FAULT_NO_FENCE_RESEND then fence_owed := true; endif;
  if control = CLEARING_OPEN & FAULT != FAULT_NO_CLEAR_RESEND then clear_owed := true; endif;
end;

startstate
begin
  phase := 0;
  undefine round;
  group_write := false;
  for b: bank_t do
    flush_queue(queue[b]);
    clear_command(command[b]);
    clear_table(bank[b].table);
    for h: half_t do bank[b].half[h] := IDLE; endfor;
    bank[b].fence_seen := false;
    undefine bank[b].fence_half;
    bank[b].clear_addr := 0;
    clear_pick(bank[b].pick);
    clear_look(bank[b].look);
  endfor;
  request := false;
  for a: rage_t do clear_read(rpipe[a]); endfor;
  for a: wage_t do clear_write(wpipe[a]); endfor;
  for h: half_t do
    for b: bank_t do
      for x: bin_t do
        sram[h][b][x] := 0;
        sent[h][b][x] := 0;
      endfor;
    endfor;
    invalid[h] := false;
  endfor;
  current := 0;
  control := FREE;
  fence_owed := false;
  clear_owed := false;
  settled := false;
end;

function clear_may_start(): boolean;
begin
  if !isundefined(round) then return false; endif;
  for b: bank_t do
    if command[b].valid then return true; endif;
  endfor;
  return false;
end;

-- One rule is one sram cycle. The core, the host and the resets act between
-- cycles in any order, so every crossing is a delay of any length.
ruleset wait_over: boolean; start_round: round_t do
  rule "sram clock"
    (!wait_over | wait_may_end()) & (start_round = 0 | clear_may_start())
  ==>
  begin
    sram_cycle(wait_over, start_round);
  end;
endruleset;

-- estimator and frame controller in the core domain

-- The sram side looks at a queue head only in its bank's read slot and in
-- the round's decision, and at a readout request only there and in the read
-- slots. Increments, fences and requests therefore arrive only in the cycle
-- before one of these, which leaves out no order of events.

ruleset b: bank_t; x: bin_t do
  rule "increment"
    !settled & (phase = b | phase = DECIDE_PHASE) & x < bins_of(b) & !fence_owed
    & queue[b].count < QDEPTH
  ==>
  begin
    push_queue(queue[b], INCREMENT, current, x);
    if !invalid[current] then
      sent[current][b][x] := bump(sent[current][b][x]);
    endif;
  end;
endruleset;

rule "frame boundary"
  control = FREE & !fence_owed & !clear_owed
==>
begin
  for b: bank_t do
    for x: bin_t do
      if settled then
        undefine sent[1 - current][b][x];
      else
        if sram[1 - current][b][x] != 0 then error "swap into a half that is not clear"; endif;
        sent[1 - current][b][x] := 0;
      endif;
    endfor;
  endfor;
  current := 1 - current;
  invalid[current] := settled;
  control := FENCING;
  fence_owed := true;
end;

rule "fence to every bank"
  fence_owed & queues_have_room() & (phase < NBANK | phase = DECIDE_PHASE)
==>
begin
  for b: bank_t do
    push_queue(queue[b], FENCE, 1 - current, 0);
  endfor;
  fence_owed := false;
end;

rule "clear command to every bank"
  clear_owed & commands_idle()
==>
begin
  for b: bank_t do
    command[b].valid := true;
    command[b].half := 1 - current;
  endfor;
  clear_owed := false;
end;

-- every bank has taken the fence, so a resend still owed is dropped
rule "old half ready in every bank"
  control = FENCING & all_banks(1 - current, READY)
==>
begin
  if !invalid[1 - current] then
    for b: bank_t do
      for x: bin_t do
        if x < bins_of(b) & sram[1 - current][b][x] != sent[1 - current][b][x] then
          error "readout sees an incomplete count";
        endif;
      endfor;
    endfor;
  endif;
  control := READOUT_OPEN;
  fence_owed := false;
  if FAULT = FAULT_CLEAR_AT_OPEN then clear_owed := true; endif;
  forget_half(1 - current);
end;

rule "old half clear in every bank"
  control = CLEARING_OPEN & !clear_owed & commands_idle() & all_banks(1 - current, IDLE)
==>
begin
  control := FREE;
end;

-- host

-- One readout read is in flight at a time. Its data is not kept, because
-- the old half is checked complete when it opens and must take no write
-- until its clear.
rule "host reads a bin"
  (control = READOUT_OPEN | (FAULT = FAULT_READ_WHILE_FENCING & control = FENCING))
  & !readout_busy() & (phase < NSLOT | phase = DECIDE_PHASE)
==>
begin
  request := true;
end;

rule "host acknowledges the readout"
  control = READOUT_OPEN & !readout_busy()
==>
begin
  control := CLEARING_OPEN;
  clear_owed := true;
  forget_half(1 - current);
end;

-- resets

-- Progress is judged from here on without data, which every state before
-- has had checked, so the counts are dropped to let the states merge.
rule "resets and increments stop"
  !settled & phase = 0
==>
begin
  settled := true;
  for h: half_t do
    invalid[h] := true;
    forget_half(h);
  endfor;
end;

rule "sram reset"
  !settled
==>
begin
  for b: bank_t do
    flush_queue(queue[b]);
    clear_command(command[b]);
    clear_table(bank[b].table);
    bank[b].clear_addr := 0;
    clear_pick(bank[b].pick);
    clear_look(bank[b].look);
  endfor;
  request := false;
  for a: rage_t do clear_read(rpipe[a]); endfor;

  -- The reset stands for its first cycle, in which no decision is taken.
  -- The oldest write lands, the two whose address has reached the device
  -- but whose data is held off land as BAD, and the two younger ones never
  -- leave the port.
  alias w: wpipe[WLAND - 1] do
  if w.valid then sram[w.half][w.bank][w.bin] := w.value; endif;
  endalias;
  for a := WLAND - 1 to 2 by -1 do
    wpipe[a] := wpipe[a - 1];
    if wpipe[a].valid then wpipe[a].value := CMAX + 1; endif;
  endfor;
  clear_write(wpipe[1]);
  clear_write(wpipe[2]);
  clear_write(wpipe[3]);

  phase := 0;
  if port_clearing() then round := 0; else undefine round; endif;
  group_write := false;
  flag_frames();
  resend_open_token();
end;

rule "core reset"
  !settled
==>
begin
  for b: bank_t do
    flush_queue(queue[b]);
    clear_command(command[b]);
  endfor;
  request := false;
  flag_frames();
  resend_open_token();
end;

-- data: the newest value of a bin plus the increments still queued or
-- waiting for data equals the increments sent, for every half that is
-- checked and not yet open for readout
invariant "every increment lands exactly once"
  forall h: half_t do forall b: bank_t do forall x: bin_t do
    invalid[h] | x >= bins_of(b)
    | (h != current & control != FENCING)
    | add_sat(newest(b, h, x), pending(b, h, x)) = sent[h][b][x]
  endforall endforall endforall;

-- ownership: a bin has at most one computed count that is not yet written
invariant "one owner per bin"
  forall b: bank_t do
    bank[b].table.count < 2
    | bank[b].table.entry[0].state != DATA | bank[b].table.entry[1].state != DATA
    | bank[b].table.entry[0].half != bank[b].table.entry[1].half
    | bank[b].table.entry[0].bin != bank[b].table.entry[1].bin
  endforall;

-- order: a bank closes only the half that the core closed, and the fence
-- and the clear of the old half each reach every bank, either queued, owed
-- by the core or already taken
invariant "a bank works on at most one old half"
  forall b: bank_t do
    bank[b].half[0] = IDLE | bank[b].half[1] = IDLE
  endforall;

invariant "the current half is never fenced"
  forall b: bank_t do
    bank[b].half[current] = IDLE
  endforall;

invariant "every bank gets the fence"
  control != FENCING | fence_owed
  | forall b: bank_t do
      bank[b].half[1 - current] != IDLE | fence_queued(b, 1 - current)
    endforall;

invariant "every bank gets the clear"
  control != CLEARING_OPEN | clear_owed
  | forall b: bank_t do
      bank[b].half[1 - current] != READY | command[b].valid
    endforall;

-- deadlock: once resets and increments stop, frames keep advancing (a
-- closed half comes up for readout again, which needs a fence to pass, a
-- drain, a clear and a swap) and every increment is taken and written back.
-- Every state can stop them at the next round, so the properties need to be
-- shown only where they have stopped.
liveness "a closed half opens for readout" !settled | control = READOUT_OPEN;

liveness "a read half is cleared for the next swap" !settled | control = FREE;

liveness "tables drain"
  !settled | forall b: bank_t do queue[b].count = 0 & bank[b].table.count = 0 endforall;

cover "back-to-back increments on one bin"
  exists b: bank_t do
    bank[b].table.count = 2
    & bank[b].table.entry[0].half = bank[b].table.entry[1].half
    & bank[b].table.entry[0].bin = bank[b].table.entry[1].bin
  endexists;

cover "a read returns stale data and is forwarded"
  rpipe[RLAT].valid & rpipe[RLAT].kind = RMW & bank[rpipe[RLAT].bank].look.valid
  & bank[rpipe[RLAT].bank].look.forward & !invalid[rpipe[RLAT].half]
  & rpipe[RLAT].value != bank[rpipe[RLAT].bank].look.value;

cover "a clear write in a spare"
  wpipe[1].valid & wpipe[1].value = 0 & (phase = 0 | phase = SPARE_FIRST + 1);

cover "a clear write in a read slot"
  wpipe[1].valid & wpipe[1].value = 0 & phase >= 1 & phase <= NSLOT;

cover "a readout read in the slot of a free bank"
  rpipe[1].valid & rpipe[1].kind = READOUT & (phase = 3 | phase = 4);

cover "an increment waits for a writing round"
  group_write & increment_waiting() & phase = DECIDE_PHASE;

cover "saturated count complete for readout"
  control = FENCING & all_banks(1 - current, READY) & !invalid[1 - current]
  & sram[1 - current][0][0] = CMAX;
