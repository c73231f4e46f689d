const
  GENS : 2;
  BANKS : 2;
  WORDS_PER_PORT : 2;
  QUEUE_DEPTH : 4;
  FILL_DEPTH : 2;
  SLOTS : 2;
  STALL_LATENCY : 2;
  RETURN_FROZEN : false;
  FILL_TRAFFIC : true;
  UNIT_STRIDE_LOADS : false;
  OTHER_LIMIT : 2;
  STALL_BOUND : 4;
  TRACKED : 0;
  QUEUE_USE : 2;

type
  Gen : 0..GENS-1;
  Port : 0..GENS;
  Bank : 0..BANKS-1;
  Word : 0..GENS*WORDS_PER_PORT-1;
  Local : 0..WORDS_PER_PORT-1;
  Data : scalarset(2);
  Slot : 0..SLOTS-1;
  FrozenAge : 0..3;
  Age : 0..QUEUE_DEPTH+1;
  Outstanding : 0..BANKS+1;
  QueueCount : 0..QUEUE_DEPTH;
  QueueIndex : 0..QUEUE_DEPTH-1;
  FillCount : 0..FILL_DEPTH;
  FillIndex : 0..FILL_DEPTH-1;
  StallStage : 1..STALL_LATENCY-1;
  Phase : 0..GENS+1;

  Request : record
    write : boolean;
    word : Word;
    data : Data;
    tag : Slot;
    frozen_age : FrozenAge;
    age : Age;
    expect : Data;
  end;

  IssueRegister : record
    valid : boolean;
    write : boolean;
    word : Word;
    data : Data;
  end;

  Queue : record
    count : QueueCount;
    entry : array [QueueIndex] of Request;
  end;

  FillQueue : record
    count : FillCount;
    entry : array [FillIndex] of Request;
  end;

  ReadRegister : record
    valid : boolean;
    port : Port;
    tag : Slot;
    frozen_age : FrozenAge;
    number : Outstanding;
  end;

  ReturnSlot : record
    valid : boolean;
    filled : boolean;
    frozen_age : FrozenAge;
  end;

var
  phase : Phase;
  stall : array [StallStage] of boolean;
  other_run : 0..OTHER_LIMIT;
  last_unstalled : boolean;
  stall_run : 0..STALL_BOUND;
  ptr : Slot;
  issue : array [Gen] of IssueRegister;
  queue : array [Gen] of Queue;
  refusals : array [Gen] of 0..GENS-1;
  rr_pointer : array [Bank] of Gen;
  read_reg : array [Bank] of ReadRegister;
  slot : array [Gen] of array [Slot] of ReturnSlot;
  fill_in : IssueRegister;
  fill : FillQueue;
  fill_rsp : ReadRegister;
  memory : Data;

  -- checker state
  reference : Data;
  history : array [Gen] of array [0..1] of boolean;
  in_flight : array [Port] of Age;
  fill_outstanding : Outstanding;

function bank_of(w : Word) : Bank;
begin
  return w % BANKS;
end;

procedure older(var a : FrozenAge);
begin
  if a < 3 then
    a := a + 1;
  endif;
end;

procedure serve(p : Port; r : Request; var rd : ReadRegister);
begin
  assert r.age = 0 "port requests served out of order";
  in_flight[p] := in_flight[p] - 1;
  if p = GENS then
    for i : FillIndex do
      if i < fill.count then
        fill.entry[i].age := fill.entry[i].age - 1;
      endif;
    endfor;
  else
    for i : QueueIndex do
      if i < queue[p].count then
        queue[p].entry[i].age := queue[p].entry[i].age - 1;
      endif;
    endfor;
  endif;
  if r.write then
    if p < GENS & r.word = TRACKED then
      memory := r.data;
    endif;
  else
    rd.valid := true;
    rd.port := p;
    if p = GENS then
      rd.number := fill_outstanding;
      fill_outstanding := fill_outstanding + 1;
    else
      if r.word = TRACKED then
        assert memory = r.expect "load does not see the value of a conflict-free memory";
      endif;
      rd.tag := r.tag;
      rd.frozen_age := r.frozen_age;
    endif;
  endif;
end;

-- inputs, one port at a time

ruleset g : Gen do
  rule "generator idle"
    phase = g & !UNIT_STRIDE_LOADS
  ==>
  begin
    undefine issue[g];
    issue[g].valid := false;
    phase := phase + 1;
  end;

  ruleset k : Local do
    -- two load ports at unit stride from bases equal modulo the bank count
    rule "generator load"
      phase = g & (!UNIT_STRIDE_LOADS | k = ptr % WORDS_PER_PORT)
    ==>
    begin
      undefine issue[g];
      issue[g].valid := true;
      issue[g].write := false;
      issue[g].word := g * WORDS_PER_PORT + k;
      phase := phase + 1;
    end;

    rule "generator store"
      phase = g & !UNIT_STRIDE_LOADS & g * WORDS_PER_PORT + k != TRACKED
    ==>
    begin
      undefine issue[g];
      issue[g].valid := true;
      issue[g].write := true;
      issue[g].word := g * WORDS_PER_PORT + k;
      phase := phase + 1;
    end;

    ruleset d : Data do
      rule "generator store with tracked data"
        phase = g & !UNIT_STRIDE_LOADS & g * WORDS_PER_PORT + k = TRACKED
      ==>
      begin
        issue[g].valid := true;
        issue[g].write := true;
        issue[g].word := g * WORDS_PER_PORT + k;
        issue[g].data := d;
        phase := phase + 1;
      end;
    end;
  end;
end;

rule "fill idle"
  phase = GENS
==>
begin
  undefine fill_in;
  fill_in.valid := false;
  phase := GENS + 1;
end;

ruleset b : Bank; write : boolean do
  rule "fill request"
    phase = GENS & FILL_TRAFFIC & fill.count < FILL_DEPTH
  ==>
  begin
    undefine fill_in;
    fill_in.valid := true;
    fill_in.write := write;
    fill_in.word := b;
    phase := GENS + 1;
  end;
end;

-- clock edge

ruleset other : boolean do
  rule "clock"
    phase = GENS + 1 &
    (other -> (other_run < OTHER_LIMIT & (other_run > 0 | last_unstalled)))
  ==>
  var
    stalled : boolean;
    conflict : boolean;
    presenting : array [Gen] of boolean;
    from_issue : array [Gen] of boolean;
    granted : array [Gen] of boolean;
    present : array [Gen] of Request;
    fresh : array [Gen] of Request;
    fill_granted : boolean;
    fill_blocked : boolean;
    next_read : array [Bank] of ReadRegister;
    next_rsp : ReadRegister;
    found : boolean;
    winner : Gen;
    candidate : Gen;
    entry : Request;
    earlier : array [StallStage] of boolean;
  begin
    stalled := stall[STALL_LATENCY-1];
    conflict := false;
    for g : Gen do
      if queue[g].count > 0 then
        conflict := true;
      endif;
    endfor;

    -- row takes the fill response
    if fill_rsp.valid then
      assert fill_rsp.number = 0 "fill response lost or out of order";
      fill_outstanding := fill_outstanding - 1;
      for b : Bank do
        if read_reg[b].valid then
          if read_reg[b].port = GENS then
            read_reg[b].number := read_reg[b].number - 1;
          endif;
        endif;
      endfor;
    endif;

    -- load lanes in frozen time
    if !stalled then
      for g : Gen do
        alias s : slot[g][ptr] do
          assert s.valid = history[g][1] "lane valid does not follow frozen time";
          if s.valid then
            assert s.frozen_age = 2 "lane shows a read from the wrong cycle";
            assert s.filled "lane shows a read whose data never arrived";
          endif;
        endalias;
      endfor;
    endif;

    -- response crossbar
    undefine next_rsp;
    next_rsp.valid := false;
    for b : Bank do
      undefine next_read[b];
      next_read[b].valid := false;
      if read_reg[b].valid then
        if read_reg[b].port = GENS then
          next_rsp := read_reg[b];
        elsif RETURN_FROZEN & stalled then
          next_read[b] := read_reg[b];
        else
          alias s : slot[read_reg[b].port][read_reg[b].tag] do
            assert s.valid & !s.filled "return slot overwritten before the lane showed it";
            assert s.frozen_age = read_reg[b].frozen_age "return slot overwritten before the lane showed it";
            s.filled := true;
          endalias;
        endif;
      endif;
    endfor;

    -- issue: the slot's valid bit is written here, its data later by tag
    for g : Gen do
      presenting[g] := false;
      from_issue[g] := false;
      granted[g] := false;
      undefine present[g];
      undefine fresh[g];
      if !stalled & issue[g].valid then
        fresh[g].write := issue[g].write;
        fresh[g].word := issue[g].word;
        fresh[g].tag := ptr;
        fresh[g].frozen_age := 0;
        fresh[g].age := in_flight[g];
        in_flight[g] := in_flight[g] + 1;
        if issue[g].word = TRACKED then
          if issue[g].write then
            fresh[g].data := issue[g].data;
            reference := issue[g].data;
          else
            fresh[g].expect := reference;
          endif;
        endif;
      endif;
      if !stalled then
        alias s : slot[g][ptr] do
          assert !s.valid | s.filled "return slot reused before its data arrived";
          undefine s;
          s.valid := issue[g].valid & !issue[g].write;
          if s.valid then
            s.filled := false;
            s.frozen_age := 0;
          endif;
        endalias;
      endif;
      if queue[g].count > 0 then
        presenting[g] := true;
        present[g] := queue[g].entry[0];
      elsif !stalled & issue[g].valid then
        presenting[g] := true;
        from_issue[g] := true;
        present[g] := fresh[g];
      endif;
    endfor;

    -- conflict queues take new requests behind a waiting head
    for g : Gen do
      if !from_issue[g] & !stalled & issue[g].valid then
        assert queue[g].count < QUEUE_DEPTH "conflict queue overflow";
        queue[g].entry[queue[g].count] := fresh[g];
        queue[g].count := queue[g].count + 1;
      endif;
    endfor;

    -- arbitration and bank access
    fill_granted := false;
    fill_blocked := false;
    for b : Bank do
      found := false;
      for i := 0 to GENS-1 do
        candidate := (rr_pointer[b] + i) % GENS;
        if !found & presenting[candidate] then
          if bank_of(present[candidate].word) = b then
            found := true;
            winner := candidate;
          endif;
        endif;
      endfor;
      if found then
        granted[winner] := true;
        rr_pointer[b] := (winner + 1) % GENS;
        if !from_issue[winner] then
          for i : QueueIndex do
            if i < QUEUE_DEPTH - 1 then
              queue[winner].entry[i] := queue[winner].entry[i+1];
            endif;
          endfor;
          undefine queue[winner].entry[QUEUE_DEPTH-1];
          queue[winner].count := queue[winner].count - 1;
        endif;
        serve(winner, present[winner], next_read[b]);
      elsif fill.count > 0 & !fill_granted then
        if bank_of(fill.entry[0].word) = b then
          fill_granted := true;
          entry := fill.entry[0];
          for i : FillIndex do
            if i < FILL_DEPTH - 1 then
              fill.entry[i] := fill.entry[i+1];
            endif;
          endfor;
          undefine fill.entry[FILL_DEPTH-1];
          fill.count := fill.count - 1;
          serve(GENS, entry, next_read[b]);
        endif;
      endif;
    endfor;

    -- the fill head waits only for a bank that a generator takes
    if fill.count > 0 & !fill_granted then
      for g : Gen do
        if presenting[g] then
          if bank_of(present[g].word) = bank_of(fill.entry[0].word) then
            fill_blocked := true;
          endif;
        endif;
      endfor;
      assert fill_blocked "fill port waits on a bank that no generator asks for";
    endif;

    -- refused requests
    for g : Gen do
      if presenting[g] then
        if granted[g] then
          refusals[g] := 0;
        else
          assert refusals[g] < GENS - 1 "request refused more often than round-robin allows";
          refusals[g] := refusals[g] + 1;
          if from_issue[g] then
            queue[g].entry[0] := fresh[g];
            queue[g].count := 1;
          endif;
        endif;
      endif;
    endfor;

    -- fill queue takes the offered request
    if fill_in.valid then
      undefine entry;
      entry.write := fill_in.write;
      entry.word := fill_in.word;
      entry.age := in_flight[GENS];
      in_flight[GENS] := in_flight[GENS] + 1;
      fill.entry[fill.count] := entry;
      fill.count := fill.count + 1;
    endif;
    undefine fill_in;

    read_reg := next_read;
    fill_rsp := next_rsp;

    -- stall register and any added stages
    earlier := stall;
    for i : StallStage do
      if i = 1 then
        stall[i] := conflict | other;
      else
        stall[i] := earlier[i-1];
      endif;
    endfor;
    if stalled then
      assert stall_run < STALL_BOUND "stall does not fall";
      stall_run := stall_run + 1;
    else
      stall_run := 0;
    endif;
    if other then
      other_run := other_run + 1;
    else
      other_run := 0;
    endif;
    last_unstalled := !stalled;

    -- frozen registers advance
    if !stalled then
      for g : Gen do
        history[g][1] := history[g][0];
        history[g][0] := issue[g].valid & !issue[g].write;
        undefine issue[g];
        for i : QueueIndex do
          if i < queue[g].count then
            older(queue[g].entry[i].frozen_age);
          endif;
        endfor;
        for j : Slot do
          if slot[g][j].valid then
            older(slot[g][j].frozen_age);
          endif;
        endfor;
      endfor;
      for b : Bank do
        if read_reg[b].valid then
          if read_reg[b].port < GENS then
            older(read_reg[b].frozen_age);
          endif;
        endif;
      endfor;
      ptr := (ptr + 1) % SLOTS;
      phase := 0;
    else
      phase := GENS;
    endif;
  end;
end;

ruleset d : Data do
  startstate "reset"
  begin
    undefine issue;
    undefine queue;
    undefine read_reg;
    undefine slot;
    undefine fill;
    undefine fill_in;
    undefine fill_rsp;
    phase := 0;
    for i : StallStage do
      stall[i] := false;
    endfor;
    other_run := 0;
    last_unstalled := true;
    stall_run := 0;
    ptr := 0;
    for g : Gen do
      issue[g].valid := false;
      queue[g].count := 0;
      refusals[g] := 0;
      for s : Slot do
        slot[g][s].valid := false;
      endfor;
      history[g][0] := false;
      history[g][1] := false;
    endfor;
    for b : Bank do
      rr_pointer[b] := 0;
      read_reg[b].valid := false;
    endfor;
    fill.count := 0;
    fill_in.valid := false;
    fill_rsp.valid := false;
    memory := d;
    reference := d;
    for p : Port do
      in_flight[p] := 0;
    endfor;
    fill_outstanding := 0;
  end;
end;

invariant "conflict queue use stays within what the stall allows"
  forall g : Gen do queue[g].count <= QUEUE_USE end;

cover "load data waits in a read register while the same bank serves another queue head in the stall"
  stall[STALL_LATENCY-1] &
  exists b : Bank do
    read_reg[b].valid & read_reg[b].port < GENS &
    exists g : Gen do
      queue[g].count > 0 & g != read_reg[b].port & bank_of(queue[g].entry[0].word) = b
    end
  end;

cover "fill read served during the stall"
  stall[STALL_LATENCY-1] &
  exists b : Bank do read_reg[b].valid & read_reg[b].port = GENS end;
