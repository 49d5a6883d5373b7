-- gather requests and responses

const
  TILES : 2;
  BANKS : 2;
  DEPTH : 3;
  COLUMNS : 4;
  NONE : COLUMNS;
  WAIT_LIMIT : 2 * (TILES - 1) + 1;
  BUDGET : 3;
  CHOICES : (COLUMNS + 1) * (COLUMNS + 1);
  MUTANT : 0;

type
  tile_t : 0..TILES-1;
  bank_t : 0..BANKS-1;
  column_t : 0..COLUMNS-1;
  choice_t : 0..COLUMNS;
  credit_t : 0..DEPTH;
  slot_t : 0..DEPTH-1;
  word_t : 0..1;
  half_t : 0..1;
  wait_t : 0..WAIT_LIMIT;
  outstanding_t : 0..DEPTH+1;
  data_t : 0..COLUMNS;
  budget_t : 0..BUDGET;

  request_t : record
    valid : boolean;
    column : column_t;
  end;

  response_t : record
    valid : boolean;
    data : data_t;
  end;

  tile_state_t : record
    budget : budget_t;
    credits : credit_t;
    request : request_t;
    queue : array [slot_t] of column_t;
    queue_count : credit_t;
    head_wait : wait_t;
    credit_return : boolean;
    response : response_t;
    expected : array [outstanding_t] of column_t;
    expected_count : outstanding_t;
  end;

  state_t : record
    tile : array [tile_t] of tile_state_t;
    pointer : array [bank_t] of tile_t;
    xload_last : boolean;
  end;

var
  s : state_t;

-- column layout: bank c[0], word c[2], half c[1] of the scaled block
function bank_of(c : column_t) : bank_t;
begin
  if c = 3 then return 1; else return 0; endif;
end;

function word_of(c : column_t) : word_t;
begin
  if c = 2 then return 1; else return 0; endif;
end;

function half_of(c : column_t) : half_t;
begin
  if c = 1 then return 1; else return 0; endif;
end;

-- x entry held at bank, word, half (NONE where no column of the model lives)
function entry(b : bank_t; w : word_t; h : half_t) : data_t;
begin
  for c : column_t do
    if bank_of(c) = b & word_of(c) = w & half_of(c) = h then
      return c;
    endif;
  endfor;
  return NONE;
end;

function power(base : 0..COLUMNS+1; exponent : tile_t) : 1..CHOICES;
var
  result : 1..CHOICES;
begin
  result := 1;
  for k : tile_t do
    if k < exponent then
      result := result * base;
    endif;
  endfor;
  return result;
end;

procedure clear_request(var r : request_t);
begin
  r.valid := false;
  undefine r.column;
end;

procedure clear_response(var r : response_t);
begin
  r.valid := false;
  undefine r.data;
end;

procedure step(choice : array [tile_t] of choice_t; xload : boolean);
var
  n : state_t;
  winner : tile_t;
  found : boolean;
  granted : array [tile_t] of boolean;
  word_read : array [bank_t] of word_t;
  head : column_t;
  half : half_t;
  t : tile_t;
begin
  n := s;

  -- bank arbitration on the queue heads
  for t0 : tile_t do
    granted[t0] := false;
  endfor;
  for b : bank_t do
    undefine word_read[b];
    if !xload then
      found := false;
      for k : 0..TILES-1 do
        t := (s.pointer[b] + k) % TILES;
        if !found & s.tile[t].queue_count > 0 then
          if bank_of(s.tile[t].queue[0]) = b then
            found := true;
            winner := t;
          endif;
        endif;
      endfor;
      if found then
        word_read[b] := word_of(s.tile[winner].queue[0]);
        for t1 : tile_t do
          if s.tile[t1].queue_count > 0 then
            head := s.tile[t1].queue[0];
            if bank_of(head) = b then
              if word_of(head) = word_read[b] | MUTANT = 1 then
                granted[t1] := true;
              endif;
            endif;
          endif;
        endfor;
        if MUTANT != 4 then
          n.pointer[b] := (winner + 1) % TILES;
        endif;
      endif;
    endif;
  endfor;
  n.xload_last := xload;

  for t2 : tile_t do
    -- response into the tile, checked against its operand queue
    if s.tile[t2].response.valid then
      if s.tile[t2].expected_count = 0 then
        error "response without an outstanding request";
      endif;
      if s.tile[t2].response.data != s.tile[t2].expected[0] then
        error "response does not answer its own request";
      endif;
      for k : outstanding_t do
        if k < s.tile[t2].expected_count - 1 then
          n.tile[t2].expected[k] := s.tile[t2].expected[k + 1];
        endif;
      endfor;
      n.tile[t2].expected_count := s.tile[t2].expected_count - 1;
      undefine n.tile[t2].expected[s.tile[t2].expected_count - 1];
    endif;

    -- grant reads the bank, selects the half and pops the head
    if granted[t2] then
      head := s.tile[t2].queue[0];
      if word_of(head) != word_read[bank_of(head)] then
        error "two words of one bank read in one cycle";
      endif;
      if MUTANT = 2 then
        half := 0;
      else
        half := half_of(head);
      endif;
      n.tile[t2].response.valid := true;
      n.tile[t2].response.data := entry(bank_of(head), word_read[bank_of(head)], half);
      for k : slot_t do
        if k < s.tile[t2].queue_count - 1 then
          n.tile[t2].queue[k] := s.tile[t2].queue[k + 1];
        endif;
      endfor;
      n.tile[t2].queue_count := s.tile[t2].queue_count - 1;
      undefine n.tile[t2].queue[s.tile[t2].queue_count - 1];
      n.tile[t2].credit_return := true;
      n.tile[t2].head_wait := 0;
    else
      clear_response(n.tile[t2].response);
      n.tile[t2].credit_return := false;
      if s.tile[t2].queue_count > 0 then
        if s.tile[t2].head_wait = WAIT_LIMIT then
          error "queue head starved";
        endif;
        n.tile[t2].head_wait := s.tile[t2].head_wait + 1;
        if MUTANT = 5 & s.tile[t2].queue_count > 1 then
          n.tile[t2].queue[0] := s.tile[t2].queue[1];
          n.tile[t2].queue[1] := s.tile[t2].queue[0];
        endif;
      endif;
    endif;

    -- request register writes the replay queue
    if s.tile[t2].request.valid then
      if n.tile[t2].queue_count = DEPTH then
        error "request arrives at a full replay queue";
      endif;
      n.tile[t2].queue[n.tile[t2].queue_count] := s.tile[t2].request.column;
      n.tile[t2].queue_count := n.tile[t2].queue_count + 1;
    endif;
    if n.tile[t2].queue_count = 0 then
      n.tile[t2].head_wait := 0;
    endif;

    -- credit counter
    if s.tile[t2].credit_return then
      if s.tile[t2].credits = DEPTH then
        error "credit returned to a full counter";
      endif;
      n.tile[t2].credits := s.tile[t2].credits + 1;
    endif;

    -- tile request register
    if choice[t2] != NONE & s.tile[t2].credits > 0 & s.tile[t2].budget > 0 then
      n.tile[t2].budget := s.tile[t2].budget - 1;
      n.tile[t2].credits := n.tile[t2].credits - 1;
      n.tile[t2].request.valid := true;
      n.tile[t2].request.column := choice[t2];
      n.tile[t2].expected[n.tile[t2].expected_count] := choice[t2];
      n.tile[t2].expected_count := n.tile[t2].expected_count + 1;
    else
      clear_request(n.tile[t2].request);
    endif;
  endfor;

  -- a new batch of requests once every tile has spent its own and the gather is empty
  if forall t3 : tile_t do
       n.tile[t3].budget = 0 & n.tile[t3].expected_count = 0 & n.tile[t3].credits = DEPTH
     end then
    for t4 : tile_t do
      n.tile[t4].budget := BUDGET;
    endfor;
  endif;

  s := n;
end;

startstate "reset"
begin
  for t : tile_t do
    s.tile[t].budget := BUDGET;
    if MUTANT = 3 then
      s.tile[t].credits := DEPTH;
      s.tile[t].credit_return := true;
    else
      s.tile[t].credits := DEPTH;
      s.tile[t].credit_return := false;
    endif;
    clear_request(s.tile[t].request);
    for k : slot_t do
      undefine s.tile[t].queue[k];
    endfor;
    s.tile[t].queue_count := 0;
    s.tile[t].head_wait := 0;
    clear_response(s.tile[t].response);
    for k : outstanding_t do
      undefine s.tile[t].expected[k];
    endfor;
    s.tile[t].expected_count := 0;
  endfor;
  for b : bank_t do
    s.pointer[b] := 0;
  endfor;
  s.xload_last := false;
end;

-- every tile either sends a request for some column or none, and an x load may take the banks
ruleset code : 0..CHOICES-1; xload : boolean do
  rule "core cycle"
    !(xload & s.xload_last)
  ==>
  var
    choice : array [tile_t] of choice_t;
  begin
    for t : tile_t do
      choice[t] := (code / power(COLUMNS + 1, t)) % (COLUMNS + 1);
    endfor;
    step(choice, xload);
  end;
end;

invariant "one outstanding list per tile stays within the operand queue"
  forall t : tile_t do
    s.tile[t].expected_count <= DEPTH + 1
  end;
