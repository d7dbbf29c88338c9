-- Histogram read-modify-write pipeline of rtl/hist, cycle by cycle, at the
-- smallest colliding size: one SRAM port whose eight-slot schedule serves banks
-- 0 and 1 (the slots of banks 2 and 3 stay free), two bins per half in bank 0
-- and one in bank 1, an in-flight table of two entries, a one-place increment
-- queue per bank and counts that saturate at CMAX.
--
-- One sram cycle is one rule. The core, the host and the resets act between
-- cycles in any order, so every crossing is a delay of any length and every
-- reset takes effect at once. Increments enter only in the cycle before their
-- bank's read slot, where the bank next looks at them. One readout read is in
-- flight at a time; it takes the first slot that no bank uses and is checked
-- where the device takes its address. A count of BAD stands for any value,
-- such as a word written from an undriven bus. A read that the device takes
-- before the data of an earlier write to the same word returns the old word.
--
-- Left out: the frame tags that the RTL compares as well, the start-up clear,
-- the readout data path to the core, and byte parity.

const
  NBANK: 2;
  NSLOT: 4;
  NBIN: 2;
  NBIN_USED1: 1;
  CMAX: 2;
  QDEPTH: 1;
  TDEPTH: 2;

  -- from a bank's decision: address taken by the device, data back at the
  -- bank, write data taken by the device
  RSAMPLE: 4;
  RLAT: 8;
  WLAND: 6;

  -- cycles an entry stays in the table after its write decision
  HOLD: 4;

  -- swap state kept through resets and the open fence or clear sent again
  FIX_RESEND: true;

  -- planted faults, all false in the design
  BUG_FORWARD_ANY_BIN: false;
  BUG_READY_BEFORE_DRAIN: false;
  BUG_CLEAR_DONE_EARLY: false;

type
  bank_t: 0..NBANK-1;
  bin_t: 0..NBIN-1;
  half_t: 0..1;
  count_t: 0..CMAX+1;
  phase_t: 0..2*NSLOT-1;
  qidx_t: 0..QDEPTH-1;
  qcount_t: 0..QDEPTH;
  tidx_t: 0..TDEPTH-1;
  tcount_t: 0..TDEPTH;
  hold_t: 0..HOLD;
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

  request_t: record
    valid: boolean;
    bank: bank_t;
    bin: bin_t;
  end;

  command_t: record
    valid: boolean;
    half: half_t;
  end;

  bank_state_t: record
    table: table_t;
    half: array [half_t] of half_state_t;
    clear_addr: clear_t;
  end;

  control_t: enum { FREE, FENCING, READOUT_OPEN, CLEARING_OPEN };

var
  phase: phase_t;
  queue: array [bank_t] of queue_t;
  command: array [bank_t] of command_t;
  request: request_t;
  bank: array [bank_t] of bank_state_t;
  rpipe: array [rage_t] of read_t;
  wpipe: array [wage_t] of write_t;
  sram: array [half_t] of array [bank_t] of array [bin_t] of count_t;

  current: half_t;
  control: control_t;
  fence_owed: boolean;
  clear_owed: boolean;
  invalid: array [half_t] of boolean;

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

procedure clear_request(var q: request_t);
begin
  q.valid := false;
  undefine q.bank;
  undefine q.bin;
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
  if request.valid then return true; endif;
  for a: rage_t do
    if rpipe[a].valid then
      if rpipe[a].kind = READOUT then return true; endif;
    endif;
  endfor;
  return false;
end;

procedure check_readout(r: read_t);
begin
  if bank[r.bank].half[r.half] != READY then
    error "readout data of a half that is not ready";
  endif;
  if !invalid[r.half] & r.value != sent[r.half][r.bank][r.bin] then
    error "readout sees an incomplete count";
  endif;
end;

-- read data back at the bank: the oldest waiting entry takes the youngest
-- older entry's value for the same bin in place of the SRAM data
procedure read_return(r: read_t);
var found: boolean; base: count_t; i: tidx_t;
begin
  alias t: bank[r.bank].table do
  if r.kind = RMW then
    found := false;
    for j: tidx_t do
      if !found & j < t.count then
        if t.entry[j].state = WAIT then
          found := true;
          i := j;
        endif;
      endif;
    endfor;
    if !found then error "read data with no waiting entry"; endif;
    if t.entry[i].half != r.half | t.entry[i].bin != r.bin then
      error "read data returns out of order";
    endif;
    base := r.value;
    found := false;
    for j := TDEPTH - 1 to 0 by -1 do
      if !found & j < i then
        if t.entry[j].half = r.half
           & (t.entry[j].bin = r.bin | BUG_FORWARD_ANY_BIN) then
          if t.entry[j].state = WAIT then error "older entry without data"; endif;
          base := t.entry[j].value;
          found := true;
        endif;
      endif;
    endfor;
    t.entry[i].value := bump(base);
    t.entry[i].state := DATA;
  endif;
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

procedure sram_cycle();
var
  newread: read_t;
  newwrite: write_t;
  next_half: array [bank_t] of array [half_t] of half_state_t;
  h: half_t;
  used: boolean;
  wrote: boolean;
begin
  clear_read(newread);
  clear_write(newwrite);

  -- half state changes, from the registered state
  for b: bank_t do
    for hh: half_t do
      next_half[b][hh] := bank[b].half[hh];
      if bank[b].half[hh] = DRAIN
         & (BUG_READY_BEFORE_DRAIN | !table_has_half(bank[b].table, hh)) then
        next_half[b][hh] := READY;
      elsif bank[b].half[hh] = CLEARING & bank[b].clear_addr = bins_of(b)
         & (BUG_CLEAR_DONE_EARLY | !bank_writing(b)) then
        next_half[b][hh] := IDLE;
      endif;
    endfor;
    if command[b].valid then
      h := command[b].half;
      if bank[b].half[h] = READY then
        if control != CLEARING_OPEN then error "clear before acknowledge"; endif;
        next_half[b][h] := CLEARING;
        bank[b].clear_addr := 0;
      elsif bank[b].half[h] = DRAIN then
        error "clear arrives before readout";
      elsif !FIX_RESEND then
        error "clear arrives twice";
      endif;
      clear_command(command[b]);
    endif;
  endfor;

  -- write slot: oldest entry with data at the start of the cycle, else the
  -- next clear address
  for b: bank_t do
    alias t: bank[b].table do
    if phase = NSLOT + b then
      wrote := false;
      for i: tidx_t do
        if !wrote & i < t.count then
          if t.entry[i].state = DATA then
            wrote := true;
            newwrite.valid := true;
            newwrite.bank := b;
            newwrite.half := t.entry[i].half;
            newwrite.bin := t.entry[i].bin;
            newwrite.value := t.entry[i].value;
            t.entry[i].state := WRITTEN;
            t.entry[i].hold := HOLD;
          endif;
        endif;
      endfor;
      start_clear_write(newwrite, b);
    endif;
    endalias;
  endfor;

  -- read data back at the bank
  if rpipe[RLAT].valid then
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

    -- read slot: queue head, then a clear address
    if phase = b then
      used := false;
      if queue[b].count > 0 then
        h := queue[b].item[0].half;
        if queue[b].item[0].kind = INCREMENT then
          if bank[b].half[h] != IDLE then
            error "increment arrives behind the fence of its half";
          endif;
          if t.count = TDEPTH then
            error "increment waits for a table entry";
          endif;
          t.entry[t.count].half := h;
          t.entry[t.count].bin := queue[b].item[0].bin;
          t.entry[t.count].state := WAIT;
          undefine t.entry[t.count].value;
          undefine t.entry[t.count].hold;
          t.count := t.count + 1;
          newread.valid := true;
          newread.kind := RMW;
          newread.bank := b;
          newread.half := h;
          newread.bin := queue[b].item[0].bin;
          used := true;
          pop_queue(queue[b]);
        else
          if bank[b].half[h] = IDLE then
            next_half[b][h] := DRAIN;
          elsif !FIX_RESEND then
            error "fence arrives twice";
          endif;
          pop_queue(queue[b]);
        endif;
      endif;
      if !used then
        start_clear_write(newwrite, b);
      endif;
    endif;

    endalias;
  endfor;

  -- a slot that no bank uses carries the readout read
  if !newread.valid & !newwrite.valid & request.valid then
    if bank[request.bank].half[1 - current] != READY then
      error "readout read of a half that is not ready";
    endif;
    newread.valid := true;
    newread.kind := READOUT;
    newread.bank := request.bank;
    newread.half := 1 - current;
    newread.bin := request.bin;
    clear_request(request);
  endif;

  for b: bank_t do
    bank[b].half := next_half[b];
  endfor;

  -- next clock edge: shift the read pipeline and sample the address that
  -- reaches the device, then land the oldest write
  for a := RLAT to 2 by -1 do
    rpipe[a] := rpipe[a - 1];
  endfor;
  rpipe[1] := newread;
  if rpipe[RSAMPLE].valid then
    rpipe[RSAMPLE].value := sram[rpipe[RSAMPLE].half][rpipe[RSAMPLE].bank][rpipe[RSAMPLE].bin];
    -- readout data is checked where the device takes the address, and
    -- nothing after that depends on it
    if rpipe[RSAMPLE].kind = READOUT then
      check_readout(rpipe[RSAMPLE]);
      clear_read(rpipe[RSAMPLE]);
    endif;
  endif;

  if wpipe[WLAND - 1].valid then
    sram[wpipe[WLAND - 1].half][wpipe[WLAND - 1].bank][wpipe[WLAND - 1].bin] := wpipe[WLAND - 1].value;
  endif;
  for a := WLAND - 1 to 2 by -1 do
    wpipe[a] := wpipe[a - 1];
  endfor;
  wpipe[1] := newwrite;

  if phase = 2 * NSLOT - 1 then phase := 0; else phase := phase + 1; endif;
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
  if FIX_RESEND then
    if control = FENCING then fence_owed := true; endif;
    if control = CLEARING_OPEN then clear_owed := true; endif;
  endif;
end;

startstate
begin
  phase := 0;
  for b: bank_t do
    flush_queue(queue[b]);
    clear_command(command[b]);
    bank[b].table.count := 0;
    undefine bank[b].table.entry;
    for h: half_t do bank[b].half[h] := IDLE; endfor;
    bank[b].clear_addr := 0;
  endfor;
  clear_request(request);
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
end;

rule "sram clock"
  true
==>
begin
  sram_cycle();
end;

-- estimator and frame controller in the core domain

ruleset b: bank_t; x: bin_t do
  rule "increment"
    phase = b & x < bins_of(b) & !fence_owed & queue[b].count < QDEPTH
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
      if sram[1 - current][b][x] != 0 then error "swap into a half that is not clear"; endif;
      sent[1 - current][b][x] := 0;
    endfor;
  endfor;
  current := 1 - current;
  invalid[current] := false;
  control := FENCING;
  fence_owed := true;
end;

rule "fence to every bank"
  fence_owed & queues_have_room()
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
  control := READOUT_OPEN;
  fence_owed := false;
end;

rule "old half clear in every bank"
  control = CLEARING_OPEN & !clear_owed & commands_idle() & all_banks(1 - current, IDLE)
==>
begin
  control := FREE;
end;

-- host

-- one readout read at a time: the reads do not change the state, so each can
-- still meet any cycle of the other traffic
ruleset b: bank_t; x: bin_t do
  rule "host reads a bin"
    x < bins_of(b) & control = READOUT_OPEN & !readout_busy()
  ==>
  begin
    request.valid := true;
    request.bank := b;
    request.bin := x;
  end;
endruleset;

rule "host acknowledges the readout"
  control = READOUT_OPEN & !readout_busy()
==>
begin
  control := CLEARING_OPEN;
  clear_owed := true;
  forget_half(1 - current);
end;

-- resets

rule "sram reset"
  true
==>
begin
  for b: bank_t do
    flush_queue(queue[b]);
    clear_command(command[b]);
    bank[b].table.count := 0;
    undefine bank[b].table.entry;
    bank[b].clear_addr := 0;
  endfor;
  clear_request(request);
  for a: rage_t do clear_read(rpipe[a]); endfor;

  -- a write whose address may have reached the device lands as BAD
  for a: wage_t do
    if wpipe[a].valid then
      if a = 1 then
        clear_write(wpipe[a]);
      else
        wpipe[a].value := CMAX + 1;
      endif;
    endif;
  endfor;

  phase := 0;
  flag_frames();
  resend_open_token();
end;

rule "core reset"
  true
==>
begin
  for b: bank_t do
    flush_queue(queue[b]);
    clear_command(command[b]);
  endfor;
  clear_request(request);
  flag_frames();
  resend_open_token();
end;

rule "eth reset"
  true
==>
begin
  clear_request(request);
  if control = READOUT_OPEN then
    invalid[1 - current] := true;
    forget_half(1 - current);
  endif;
end;

-- ownership and data: the newest value of a bin plus the increments still
-- queued or waiting for data equals the increments sent, for every half
-- that is checked and not yet acknowledged
invariant "every bin has one current value"
  forall h: half_t do forall b: bank_t do forall x: bin_t do
    invalid[h] | x >= bins_of(b)
    | (h != current & (control = CLEARING_OPEN | control = FREE))
    | add_sat(newest(b, h, x), pending(b, h, x)) = sent[h][b][x]
  endforall endforall endforall;

-- order: the fence and the clear of the old half each reach every bank,
-- either queued, owed by the core or already taken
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

invariant "a bank works on at most one old half"
  forall b: bank_t do
    bank[b].half[0] = IDLE | bank[b].half[1] = IDLE
  endforall;

invariant "the current half is never fenced"
  forall b: bank_t do
    bank[b].half[current] = IDLE
  endforall;

-- from every state frames can keep advancing: a closed half comes up for
-- readout again, which needs a fence to pass, a drain, a clear and a swap
liveness "frames advance" control = READOUT_OPEN;

cover "back-to-back increments on one bin"
  exists b: bank_t do
    bank[b].table.count = 2
    & bank[b].table.entry[0].half = bank[b].table.entry[1].half
    & bank[b].table.entry[0].bin = bank[b].table.entry[1].bin
  endexists;

cover "a read returns stale data and is forwarded"
  rpipe[RLAT].valid & rpipe[RLAT].kind = RMW & rpipe[RLAT].bank = 0
  & bank[0].table.count = 2 & bank[0].table.entry[0].state = WRITTEN
  & bank[0].table.entry[0].bin = rpipe[RLAT].bin & bank[0].table.entry[0].half = rpipe[RLAT].half
  & !invalid[rpipe[RLAT].half] & rpipe[RLAT].value != bank[0].table.entry[0].value;

cover "saturated count read out"
  exists b: bank_t do exists x: bin_t do
    control = READOUT_OPEN & !invalid[1 - current] & x < bins_of(b) & sram[1 - current][b][x] = CMAX
  endexists endexists;
