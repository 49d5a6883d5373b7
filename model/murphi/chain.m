-- reduction chain and collector

const
  LANES : 3;
  ROWS : 5;
  MAX_LENGTH : 5;
  MAX_SLOTS : ROWS * MAX_LENGTH;
  STREAM_DEPTH : 2;
  CONTEXTS : 2;
  CARRY_DEPTH : 3;
  JOIN_DEPTH : 2;
  JOIN_KEPT : 2;
  PAIR_SPAN : 1;
  JOIN_SPAN : 2 * PAIR_SPAN;
  ACCEPTS : 2;
  PAIRS : (ROWS + 1) / 2;
  MUTANT : 0;
  SHAPES : 3;
  PLANS : SHAPES * SHAPES * SHAPES * SHAPES * SHAPES;

  LINK : 0;
  FINISHED : 1;
  TAIL : 2;
  HEAD : 3;

type
  lane_t : 0..LANES-1;
  row_t : 0..ROWS-1;
  length_t : 0..MAX_LENGTH;
  slot_t : 0..MAX_SLOTS-1;
  count_t : 0..MAX_LENGTH;
  dest_t : 0..3;
  pair_t : 0..PAIRS-1;
  pair_count_t : 0..PAIRS;
  bank_t : 0..1;
  stream_count_t : 0..STREAM_DEPTH;
  context_count_t : 0..CONTEXTS;
  carry_count_t : 0..CARRY_DEPTH;
  join_index_t : 0..JOIN_DEPTH-1;
  pair_index_t : 0..PAIR_SPAN-1;
  plan_code_t : 0..PLANS-1;

  slot_info_t : record
    row : row_t;
    lane : lane_t;
    empty : boolean;
    part_end : boolean;
    carry_in : boolean;
    dest : dest_t;
  end;

  -- a partial sum: row, records summed, and the lanes it covers
  sum_t : record
    valid : boolean;
    row : row_t;
    count : count_t;
    first : lane_t;
    last : lane_t;
  end;

  result_t : record
    valid : boolean;
    kind : dest_t;
    sum : sum_t;
  end;

  context_t : record
    row : row_t;
    count : count_t;
    ready : boolean;
    carry_in : boolean;
    dest : dest_t;
  end;

  tile_t : record
    stream : array [stream_count_t] of slot_t;
    stream_count : stream_count_t;
    credit_return : boolean;
    context : array [context_count_t] of context_t;
    context_count : context_count_t;
    carry : array [carry_count_t] of sum_t;
    carry_count : carry_count_t;
    link : sum_t;
    result : result_t;
    ready : boolean;
  end;

  row_sum_t : record
    valid : boolean;
    row : row_t;
    count : count_t;
  end;

  -- one y word waiting for its second row, at index pair mod PAIR_SPAN
  word_entry_t : record
    valid : boolean;
    pair : pair_t;
    half : array [0..1] of row_sum_t;
  end;

  state_t : record
    planned : boolean;
    length : array [row_t] of length_t;
    slots : 0..MAX_SLOTS;
    next_slot : 0..MAX_SLOTS;
    delay : array [lane_t] of array [0..LANES-1] of 0..MAX_SLOTS;
    credits : array [lane_t] of stream_count_t;
    tile : array [lane_t] of tile_t;
    join : array [join_index_t] of result_t;
    join_adder : row_sum_t;
    pair : array [pair_index_t] of word_entry_t;
    word : array [bank_t] of record valid : boolean; pair : pair_t; end;
    write : record valid : boolean; pair : pair_t; end;
    drained : pair_count_t;
    written : array [row_t] of boolean;
  end;

var
  s : state_t;

-- stream slot plan
function row_slots(l : length_t) : 1..MAX_LENGTH;
begin
  if l = 0 then return 1; else return l; endif;
end;

function row_start(r : row_t) : 0..MAX_SLOTS;
var
  start : 0..MAX_SLOTS;
begin
  start := 0;
  for k : row_t do
    if k < r then
      start := start + row_slots(s.length[k]);
    endif;
  endfor;
  return start;
end;

function row_of(n : slot_t) : row_t;
var
  found : row_t;
begin
  for k : row_t do
    if row_start(k) <= n then
      found := k;
    endif;
  endfor;
  return found;
end;

-- roles of one slot, from the reduction order of the specification
function slot_info(n : slot_t) : slot_info_t;
var
  info : slot_info_t;
  r : row_t;
  a : slot_t;
  b : slot_t;
  start_lane : lane_t;
  end_lane : lane_t;
  first_wave : 0..MAX_SLOTS;
  last_wave : 0..MAX_SLOTS;
  j : lane_t;
  head_first : lane_t;
begin
  r := row_of(n);
  a := row_start(r);
  b := a + row_slots(s.length[r]) - 1;
  start_lane := a % LANES;
  end_lane := b % LANES;
  first_wave := a / LANES;
  last_wave := b / LANES;
  j := n % LANES;
  info.row := r;
  info.lane := j;
  info.empty := s.length[r] = 0;
  info.part_end := n + LANES > b;
  if first_wave = last_wave | end_lane = LANES - 1 then
    if first_wave = last_wave then
      info.carry_in := j != start_lane;
    else
      info.carry_in := j != 0;
    endif;
    if j = end_lane then
      info.dest := FINISHED;
    else
      info.dest := LINK;
    endif;
  else
    if last_wave - first_wave >= 2 then
      head_first := end_lane + 1;
    elsif start_lane > end_lane + 1 then
      head_first := start_lane;
    else
      head_first := end_lane + 1;
    endif;
    if j <= end_lane then
      info.carry_in := j != 0;
      if j = end_lane then
        info.dest := TAIL;
      else
        info.dest := LINK;
      endif;
    else
      info.carry_in := j != head_first;
      if j = LANES - 1 then
        info.dest := HEAD;
      else
        info.dest := LINK;
      endif;
    endif;
  endif;
  return info;
end;

procedure clear_sum(var x : sum_t);
begin
  x.valid := false;
  undefine x.row;
  undefine x.count;
  undefine x.first;
  undefine x.last;
end;

procedure clear_result(var x : result_t);
begin
  x.valid := false;
  undefine x.kind;
  clear_sum(x.sum);
end;

procedure clear_row_sum(var x : row_sum_t);
begin
  x.valid := false;
  undefine x.row;
  undefine x.count;
end;

procedure clear_word(var x : word_entry_t);
begin
  x.valid := false;
  undefine x.pair;
  clear_row_sum(x.half[0]);
  clear_row_sum(x.half[1]);
end;

procedure reset_job();
begin
  s.planned := false;
  for r : row_t do
    undefine s.length[r];
    s.written[r] := false;
  endfor;
  s.slots := 0;
  s.next_slot := 0;
  for j : lane_t do
    for k : 0..LANES-1 do
      s.delay[j][k] := MAX_SLOTS;
    endfor;
    s.credits[j] := STREAM_DEPTH;
    for k : stream_count_t do
      undefine s.tile[j].stream[k];
    endfor;
    s.tile[j].stream_count := 0;
    s.tile[j].credit_return := false;
    for k : context_count_t do
      undefine s.tile[j].context[k];
    endfor;
    s.tile[j].context_count := 0;
    for k : carry_count_t do
      clear_sum(s.tile[j].carry[k]);
    endfor;
    s.tile[j].carry_count := 0;
    clear_sum(s.tile[j].link);
    clear_result(s.tile[j].result);
    s.tile[j].ready := false;
  endfor;
  for k : join_index_t do
    clear_result(s.join[k]);
  endfor;
  clear_row_sum(s.join_adder);
  for k : pair_index_t do
    clear_word(s.pair[k]);
  endfor;
  for b : bank_t do
    s.word[b].valid := false;
    undefine s.word[b].pair;
  endfor;
  s.write.valid := false;
  undefine s.write.pair;
  s.drained := 0;
end;

function pair_rows(p : pair_t) : 1..2;
begin
  if 2 * p + 1 < ROWS then return 2; else return 1; endif;
end;

function join_free(var x : state_t) : 0..JOIN_DEPTH;
var
  free : 0..JOIN_DEPTH;
begin
  free := 0;
  for k : join_index_t do
    if !x.join[k].valid then free := free + 1; endif;
  endfor;
  return free;
end;

-- entries are searched by the row's tag, its row number mod JOIN_SPAN
function join_partner(var x : state_t; r : result_t) : boolean;
begin
  for k : join_index_t do
    if x.join[k].valid then
      if x.join[k].sum.row % JOIN_SPAN = r.sum.row % JOIN_SPAN then return true; endif;
    endif;
  endfor;
  return false;
end;

-- the other part of the same row shown by another tile and already given ready
function partner_granted(var x : state_t; var y : state_t; r : result_t) : boolean;
begin
  for j : lane_t do
    if x.tile[j].ready & y.tile[j].result.valid then
      if y.tile[j].result.kind != FINISHED & y.tile[j].result.sum.row = r.sum.row then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- the oldest y word not yet written to its bank
function oldest_word(var x : state_t) : pair_count_t;
var
  oldest : pair_count_t;
begin
  oldest := PAIRS;
  for q : pair_t do
    if oldest = PAIRS then
      if !x.written[2 * q] then
        oldest := q;
      elsif 2 * q + 1 < ROWS then
        if !x.written[2 * q + 1] then oldest := q; endif;
      endif;
    endif;
  endfor;
  return oldest;
end;

-- a row is admitted only within PAIR_SPAN words of the oldest unwritten word
function in_span(var x : state_t; row : row_t) : boolean;
begin
  if MUTANT = 7 then
    return true;
  else
    return row / 2 < oldest_word(x) + PAIR_SPAN;
  endif;
end;

-- join entries a row may still take: the last JOIN_KEPT free entries are kept for the oldest unwritten word
function spare(free : 0..JOIN_DEPTH; row : row_t; oldest : pair_count_t) : 0..JOIN_DEPTH;
begin
  if MUTANT = 9 & free < JOIN_DEPTH then
    return 0;
  elsif MUTANT = 6 then
    return free;
  elsif row / 2 = oldest then
    return free;
  elsif free <= JOIN_KEPT then
    return 0;
  else
    return free - JOIN_KEPT;
  endif;
end;

procedure store_pair(var x : state_t; row : row_t; count : count_t);
var
  k : pair_index_t;
begin
  k := (row / 2) % PAIR_SPAN;
  if x.pair[k].valid then
    if x.pair[k].pair != row / 2 then
      error "row result meets another word at its pending-pair index";
    endif;
    if x.pair[k].half[row % 2].valid then
      error "row result arrives twice";
    endif;
  endif;
  x.pair[k].valid := true;
  x.pair[k].pair := row / 2;
  x.pair[k].half[row % 2].valid := true;
  x.pair[k].half[row % 2].row := row;
  x.pair[k].half[row % 2].count := count;
end;

procedure check_row(row : row_t; count : count_t);
begin
  if s.written[row] then
    error "row written twice";
  endif;
  if count != s.length[row] then
    error "row result does not hold every record of its row";
  endif;
end;

procedure step(gather_late : array [lane_t] of boolean; write_stall : boolean);
var
  n : state_t;
  info : slot_info_t;
  stall : boolean;
  slot : 0..MAX_SLOTS;
  part : context_t;
  carry : sum_t;
  out : sum_t;
  taken : boolean;
  bypass : boolean;
  transfer : array [lane_t] of boolean;
  granted : 0..LANES;
  joins : 0..1;
  join_need : 0..LANES;
  t : lane_t;
  r : result_t;
  rows_here : 0..2;
  drain_bank : bank_t;
  bank_written : array [bank_t] of boolean;
  matched : boolean;
  oldest : pair_count_t;
  finished_result : array [lane_t] of boolean;
  age : array [lane_t] of 0..2*PAIRS-1;
  place : 0..LANES-1;
  order : array [0..LANES-1] of lane_t;
begin
  n := s;

  for j : lane_t do
    n.tile[j].credit_return := false;
    clear_sum(n.tile[j].link);

    -- merge adder, strictly in part order: carry first, then the part
    bypass := false;
    if s.tile[j].context_count > 0 then
      part := s.tile[j].context[0];
      if part.ready then
        taken := false;
        clear_sum(carry);
        if part.carry_in then
          if s.tile[j].carry_count > 0 then
            carry := s.tile[j].carry[0];
            taken := true;
          elsif j > 0 then
            if s.tile[j - 1].link.valid then
              carry := s.tile[j - 1].link;
              taken := true;
              bypass := true;
            endif;
          endif;
        endif;
        if (!part.carry_in | taken) & (part.dest = LINK | !s.tile[j].result.valid | MUTANT = 2) then
          out.valid := true;
          out.row := part.row;
          if taken then
            if carry.row != part.row then
              error "carry meets the part of another row";
            endif;
            if carry.last + 1 != j then
              error "carry skipped a lane";
            endif;
            out.count := carry.count + part.count;
            out.first := carry.first;
          else
            out.count := part.count;
            out.first := j;
          endif;
          out.last := j;
          for k : context_count_t do
            if k + 1 < s.tile[j].context_count then
              n.tile[j].context[k] := s.tile[j].context[k + 1];
            endif;
          endfor;
          undefine n.tile[j].context[s.tile[j].context_count - 1];
          n.tile[j].context_count := s.tile[j].context_count - 1;
          if part.dest = LINK then
            n.tile[j].link := out;
          else
            n.tile[j].result.valid := true;
            n.tile[j].result.kind := part.dest;
            n.tile[j].result.sum := out;
          endif;
          if taken & !bypass then
            for k : carry_count_t do
              if k + 1 < s.tile[j].carry_count then
                n.tile[j].carry[k] := s.tile[j].carry[k + 1];
              endif;
            endfor;
            clear_sum(n.tile[j].carry[s.tile[j].carry_count - 1]);
            n.tile[j].carry_count := s.tile[j].carry_count - 1;
          endif;
        else
          bypass := false;
        endif;
      endif;
    endif;

    -- carry link: no back-pressure, so a carry that is not used at once is held
    if j > 0 then
      if s.tile[j - 1].link.valid & !bypass then
        if n.tile[j].carry_count = CARRY_DEPTH then
          error "carry arrives at a full carry buffer";
        endif;
        n.tile[j].carry[n.tile[j].carry_count] := s.tile[j - 1].link;
        n.tile[j].carry_count := n.tile[j].carry_count + 1;
      endif;
    endif;

    -- FMA issue in record order, context taken at the first record of a part
    if s.tile[j].stream_count > 0 then
      info := slot_info(s.tile[j].stream[0]);
      matched := false;
      if n.tile[j].context_count > 0 then
        if !n.tile[j].context[n.tile[j].context_count - 1].ready & n.tile[j].context[n.tile[j].context_count - 1].row = info.row then
          matched := true;
        endif;
      endif;
      if !(gather_late[j] & !info.empty) & (matched | n.tile[j].context_count < CONTEXTS) then
        if !matched then
          n.tile[j].context[n.tile[j].context_count].row := info.row;
          n.tile[j].context[n.tile[j].context_count].count := 0;
          n.tile[j].context[n.tile[j].context_count].ready := false;
          n.tile[j].context[n.tile[j].context_count].carry_in := info.carry_in;
          n.tile[j].context[n.tile[j].context_count].dest := info.dest;
          n.tile[j].context_count := n.tile[j].context_count + 1;
        endif;
        if !info.empty then
          n.tile[j].context[n.tile[j].context_count - 1].count := n.tile[j].context[n.tile[j].context_count - 1].count + 1;
        endif;
        if info.part_end then
          n.tile[j].context[n.tile[j].context_count - 1].ready := true;
        endif;
        for k : stream_count_t do
          if k + 1 < s.tile[j].stream_count then
            n.tile[j].stream[k] := s.tile[j].stream[k + 1];
          endif;
        endfor;
        undefine n.tile[j].stream[s.tile[j].stream_count - 1];
        n.tile[j].stream_count := s.tile[j].stream_count - 1;
        n.tile[j].credit_return := true;
      endif;
    endif;
  endfor;

  -- dealer: lane j reads its slot j cycles after lane 0, and every lane stalls together
  stall := false;
  for j : lane_t do
    if s.delay[j][j] != MAX_SLOTS & s.credits[j] = 0 then
      stall := true;
    endif;
    if s.tile[j].credit_return then
      n.credits[j] := n.credits[j] + 1;
    endif;
  endfor;
  if !stall then
    for j : lane_t do
      slot := s.delay[j][j];
      if slot != MAX_SLOTS then
        if n.tile[j].stream_count = STREAM_DEPTH then
          error "record arrives at a full stream queue";
        endif;
        n.credits[j] := n.credits[j] - 1;
        n.tile[j].stream[n.tile[j].stream_count] := slot;
        n.tile[j].stream_count := n.tile[j].stream_count + 1;
      endif;
      for k : 1..LANES-1 do
        if k <= j then
          n.delay[j][k] := s.delay[j][k - 1];
        endif;
      endfor;
      if s.next_slot + j < s.slots then
        n.delay[j][0] := s.next_slot + j;
      else
        n.delay[j][0] := MAX_SLOTS;
      endif;
    endfor;
    if s.next_slot + LANES < s.slots then
      n.next_slot := s.next_slot + LANES;
    else
      n.next_slot := s.slots;
    endif;
  endif;

  -- join adder output enters the pending-pair buffer
  clear_row_sum(n.join_adder);
  if s.join_adder.valid then
    store_pair(n, s.join_adder.row, s.join_adder.count);
  endif;

  -- collector: results taken where the registered ready meets valid
  for j : lane_t do
    transfer[j] := s.tile[j].result.valid & s.tile[j].ready;
    if transfer[j] then
      r := s.tile[j].result;
      clear_result(n.tile[j].result);
      if r.kind = FINISHED then
        store_pair(n, r.sum.row, r.sum.count);
      else
        matched := false;
        for k : join_index_t do
          if n.join[k].valid & !matched then
            if n.join[k].sum.row % JOIN_SPAN = r.sum.row % JOIN_SPAN then
              matched := true;
              if n.join[k].sum.row != r.sum.row then
                error "join tag matches the part of another row";
              endif;
              if n.join[k].kind = r.kind then
                error "two heads or two tails for one row";
              endif;
              if r.kind = HEAD then
                if r.sum.last != LANES - 1 | n.join[k].sum.first != 0 | n.join[k].sum.last >= r.sum.first then
                  error "head and tail runs do not meet";
                endif;
              else
                if n.join[k].sum.last != LANES - 1 | r.sum.first != 0 | r.sum.last >= n.join[k].sum.first then
                  error "head and tail runs do not meet";
                endif;
              endif;
              if n.join_adder.valid then
                error "two joins in one cycle";
              endif;
              n.join_adder.valid := true;
              n.join_adder.row := r.sum.row;
              n.join_adder.count := r.sum.count + n.join[k].sum.count;
              clear_result(n.join[k]);
            endif;
          endif;
        endfor;
        if !matched then
          for k : join_index_t do
            if !matched & !n.join[k].valid then
              n.join[k] := r;
              matched := true;
            endif;
          endfor;
          if !matched then
            error "head or tail arrives at a full join buffer";
          endif;
        endif;
      endif;
    endif;
  endfor;

  -- pair writes take the bank port before drain reads
  for b : bank_t do
    bank_written[b] := false;
    if !s.word[b].valid then
      for q : pair_t do
        if q % 2 = b & !bank_written[b] then
          for k : pair_index_t do
            if s.pair[k].valid & !bank_written[b] & k = q % PAIR_SPAN then
              if s.pair[k].pair = q then
                rows_here := 0;
                for h : 0..1 do
                  if s.pair[k].half[h].valid then rows_here := rows_here + 1; endif;
                endfor;
                if rows_here = pair_rows(q) then
                  bank_written[b] := true;
                  n.word[b].valid := true;
                  n.word[b].pair := q;
                  for h : 0..1 do
                    if s.pair[k].half[h].valid then
                      check_row(s.pair[k].half[h].row, s.pair[k].half[h].count);
                      n.written[s.pair[k].half[h].row] := true;
                    endif;
                  endfor;
                  clear_word(n.pair[k]);
                endif;
              endif;
            endif;
          endfor;
        endif;
      endfor;
    endif;
  endfor;

  -- write master: drain in pair order, one word a cycle
  if s.write.valid & !write_stall then
    n.write.valid := false;
    undefine n.write.pair;
    n.drained := s.drained + 1;
  endif;
  if s.drained < PAIRS & !n.write.valid & !s.write.valid then
    drain_bank := s.drained % 2;
    if s.word[drain_bank].valid & !bank_written[drain_bank] then
      if s.word[drain_bank].pair = s.drained then
        n.write.valid := true;
        n.write.pair := s.drained;
        n.word[drain_bank].valid := false;
        undefine n.word[drain_bank].pair;
      endif;
    endif;
  endif;

  -- next cycle's ready: a tile whose shown result can be taken, at most ACCEPTS a cycle
  granted := 0;
  joins := 0;
  join_need := 0;
  for j : lane_t do
    n.tile[j].ready := false;
  endfor;

  -- FINISHED rows nearest the oldest unwritten word first, then the rest from the highest lane
  -- down, because a higher lane's result belongs to an older wave
  oldest := oldest_word(n);
  for j : lane_t do
    finished_result[j] := false;
    age[j] := 0;
    if s.tile[j].result.valid & !transfer[j] then
      if s.tile[j].result.kind = FINISHED then
        finished_result[j] := true;
        age[j] := (s.tile[j].result.sum.row + 2 * PAIRS - 2 * oldest) % (2 * PAIRS);
      endif;
    endif;
  endfor;
  for j : lane_t do
    place := 0;
    for i : lane_t do
      if i != j then
        if finished_result[i] & finished_result[j] then
          if age[i] < age[j] | (age[i] = age[j] & i > j) then place := place + 1; endif;
        elsif finished_result[i] | (!finished_result[j] & i > j) then
          place := place + 1;
        endif;
      endif;
    endfor;
    order[place] := j;
  endfor;

  for k : 0..LANES-1 do
    t := order[k];
    if s.tile[t].result.valid & !transfer[t] & granted < ACCEPTS then
      r := s.tile[t].result;
      if r.sum.row / 2 >= n.drained + 2 then
        -- its bank word still holds the window before: the row waits in the tile
      elsif !in_span(n, r.sum.row) & (r.kind = FINISHED | MUTANT != 8) then
        -- outside the span of the indexed pending-pair buffer and the join tags
      elsif r.kind = FINISHED then
        n.tile[t].ready := true;
      elsif (join_partner(n, r) | partner_granted(n, s, r)) & MUTANT != 4 then
        if joins = 0 then
          joins := 1;
          n.tile[t].ready := true;
        endif;
      elsif MUTANT = 3 then
        if join_need + JOIN_DEPTH - 1 < join_free(n) & joins = 0 then
          join_need := join_need + 1;
          joins := 1;
          n.tile[t].ready := true;
        endif;
      elsif join_need < spare(join_free(n), r.sum.row, oldest_word(n)) | MUTANT = 1 then
        join_need := join_need + 1;
        n.tile[t].ready := true;
      endif;
      if n.tile[t].ready then
        granted := granted + 1;
      endif;
    endif;
  endfor;

  s := n;
  if s.drained = PAIRS then
    for j : lane_t do
      if s.tile[j].context_count != 0 | s.tile[j].carry_count != 0 | s.tile[j].result.valid | s.tile[j].stream_count != 0 then
        error "job ended with work left in a tile";
      endif;
    endfor;
    reset_job();
  endif;
end;

startstate "reset"
begin
  reset_job();
end;

-- a job's rows: each row is empty or holds 2 or 5 records
ruleset code : plan_code_t do
  rule "plan a job"
    !s.planned
  ==>
  var
    rest : plan_code_t;
  begin
    rest := code;
    for r : row_t do
      switch rest % SHAPES
        case 0: s.length[r] := 0;
        case 1: s.length[r] := 2;
        else s.length[r] := 5;
      endswitch;
      rest := rest / SHAPES;
    endfor;
    s.slots := row_start(ROWS - 1) + row_slots(s.length[ROWS - 1]);
    s.planned := true;
  end;
end;

-- the gather of one tile may answer late, and the NoC may refuse a write beat
ruleset late : 0..LANES; write_stall : boolean do
  rule "core cycle"
    s.planned
  ==>
  var
    gather_late : array [lane_t] of boolean;
  begin
    for j : lane_t do
      gather_late[j] := late = j;
    endfor;
    step(gather_late, write_stall);
  end;
end;
