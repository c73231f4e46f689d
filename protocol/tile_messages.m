const
  GENS : 2;
  BANKS : 2;
  REQUESTS : 2;
  FILLS : 1;
  QUEUE_DEPTH : 4;
  SLOTS : 2;
  DELIVER_WHEN_FROZEN : true;
  FILL_WRITES : false;
  GEN_WRITES : false;

type
  Gen : 0..GENS-1;
  Port : 0..GENS;
  Bank : 0..BANKS-1;
  Slot : 0..SLOTS-1;
  QueueCount : 0..QUEUE_DEPTH;
  QueueIndex : 0..QUEUE_DEPTH-1;
  Answer : enum { NoAnswer, Grant, Refuse };
  Status : enum { NoStatus, Busy, Empty };
  Control : enum { NoControl, Stall, Release };
  SlotState : enum { Free, Waiting, Filled };

  Request : record
    bank : Bank;
    read : boolean;
    tag : Slot;
  end;

  InFlight : record
    valid : boolean;
    from_queue : boolean;
    request : Request;
  end;

  BankInput : record
    valid : boolean;
    read : boolean;
    tag : Slot;
  end;

  ReadRegister : record
    valid : boolean;
    port : Port;
    tag : Slot;
  end;

  GenPort : record
    frozen : boolean;
    issued : 0..REQUESTS;
    in_flight : InFlight;
    count : QueueCount;
    entry : array [QueueIndex] of Request;
    busy : boolean;
    issue_ptr : Slot;
    lane_ptr : Slot;
    slot : array [Slot] of SlotState;
  end;

var
  port : array [Gen] of GenPort;
  bank_in : array [Bank] of array [Port] of BankInput;
  answer : array [Port] of Answer;
  read_reg : array [Bank] of ReadRegister;
  data_msg : array [Gen] of array [Slot] of boolean;
  status : array [Gen] of Status;
  control : array [Gen] of Control;
  rr_pointer : array [Bank] of Gen;
  row_busy : array [Gen] of boolean;
  row_stalled : boolean;
  fill_sent : 0..FILLS;
  fill_waiting : boolean;
  fill_reads_out : 0..FILLS;
  fill_data_msg : 0..FILLS;

procedure send_request(g : Gen; r : Request; from_queue : boolean);
begin
  assert !bank_in[r.bank][g].valid "bank gets a second request from one port";
  bank_in[r.bank][g].valid := true;
  bank_in[r.bank][g].read := r.read;
  if r.read then
    bank_in[r.bank][g].tag := r.tag;
  endif;
  port[g].in_flight.valid := true;
  port[g].in_flight.from_queue := from_queue;
  port[g].in_flight.request := r;
end;

procedure send_answer(p : Port; a : Answer);
begin
  assert answer[p] = NoAnswer "port gets a second answer";
  answer[p] := a;
end;

function all_done() : boolean;
begin
  for g : Gen do
    if port[g].issued < REQUESTS | port[g].in_flight.valid | port[g].count > 0 |
       port[g].busy | port[g].frozen | status[g] != NoStatus | control[g] != NoControl then
      return false;
    endif;
    for s : Slot do
      if port[g].slot[s] != Free | data_msg[g][s] then
        return false;
      endif;
    endfor;
  endfor;
  for b : Bank do
    if read_reg[b].valid then
      return false;
    endif;
  endfor;
  return fill_sent = FILLS & !fill_waiting & fill_reads_out = 0 & fill_data_msg = 0 & !row_stalled;
end;

-- generator ports

ruleset g : Gen; b : Bank; read : boolean do
  rule "port issues"
    !port[g].frozen & port[g].issued < REQUESTS & (read | GEN_WRITES) &
    (!read | port[g].slot[port[g].issue_ptr] = Free)
  ==>
  var
    r : Request;
  begin
    r.bank := b;
    r.read := read;
    r.tag := port[g].issue_ptr;
    if read then
      port[g].slot[port[g].issue_ptr] := Waiting;
      port[g].issue_ptr := (port[g].issue_ptr + 1) % SLOTS;
    else
      undefine r.tag;
    endif;
    port[g].issued := port[g].issued + 1;
    if port[g].count = 0 & !port[g].in_flight.valid then
      send_request(g, r, false);
    else
      assert port[g].count < QUEUE_DEPTH "conflict queue overflow";
      port[g].entry[port[g].count] := r;
      port[g].count := port[g].count + 1;
    endif;
  end;
end;

ruleset g : Gen do
  rule "port presents its queue head"
    port[g].count > 0 & !port[g].in_flight.valid
  ==>
  begin
    send_request(g, port[g].entry[0], true);
  end;

  rule "port takes an answer"
    answer[g] != NoAnswer
  ==>
  begin
    assert port[g].in_flight.valid "answer to a port with no request";
    if answer[g] = Grant then
      if port[g].in_flight.from_queue then
        for i : QueueIndex do
          if i < QUEUE_DEPTH - 1 then
            port[g].entry[i] := port[g].entry[i+1];
          endif;
        endfor;
        undefine port[g].entry[QUEUE_DEPTH-1];
        port[g].count := port[g].count - 1;
      endif;
    elsif !port[g].in_flight.from_queue then
      -- a refused request goes ahead of anything issued behind it
      assert port[g].count < QUEUE_DEPTH "conflict queue overflow";
      for i : QueueIndex do
        if QUEUE_DEPTH - 1 - i > 0 then
          port[g].entry[QUEUE_DEPTH-1-i] := port[g].entry[QUEUE_DEPTH-2-i];
        endif;
      endfor;
      port[g].entry[0] := port[g].in_flight.request;
      port[g].count := port[g].count + 1;
    endif;
    undefine port[g].in_flight;
    port[g].in_flight.valid := false;
    answer[g] := NoAnswer;
  end;

  rule "port reports its queue"
    status[g] = NoStatus & port[g].busy != (port[g].count > 0)
  ==>
  begin
    port[g].busy := port[g].count > 0;
    status[g] := port[g].busy ? Busy : Empty;
  end;

  rule "port takes a stall message"
    control[g] != NoControl
  ==>
  begin
    if control[g] = Stall then
      assert !port[g].frozen "stall sent to a frozen port";
      port[g].frozen := true;
    else
      assert port[g].frozen "release sent to a running port";
      port[g].frozen := false;
    endif;
    control[g] := NoControl;
  end;

  rule "lane shows the oldest slot"
    !port[g].frozen & port[g].slot[port[g].lane_ptr] = Filled
  ==>
  begin
    port[g].slot[port[g].lane_ptr] := Free;
    port[g].lane_ptr := (port[g].lane_ptr + 1) % SLOTS;
  end;

  ruleset s : Slot do
    rule "return slot takes data"
      data_msg[g][s]
    ==>
    begin
      assert port[g].slot[s] = Waiting "data for a return slot that is not waiting";
      port[g].slot[s] := Filled;
      data_msg[g][s] := false;
    end;
  end;
end;

-- bank arbiters

ruleset b : Bank do
  rule "bank arbitrates"
    !read_reg[b].valid &
    exists g : Gen do bank_in[b][g].valid end
  ==>
  var
    found : boolean;
    winner : Gen;
    candidate : Gen;
  begin
    found := false;
    for i := 0 to GENS-1 do
      candidate := (rr_pointer[b] + i) % GENS;
      if !found & bank_in[b][candidate].valid then
        found := true;
        winner := candidate;
      endif;
    endfor;
    rr_pointer[b] := (winner + 1) % GENS;
    for g : Gen do
      if bank_in[b][g].valid then
        send_answer(g, g = winner ? Grant : Refuse);
      endif;
    endfor;
    if bank_in[b][winner].read then
      read_reg[b].valid := true;
      read_reg[b].port := winner;
      read_reg[b].tag := bank_in[b][winner].tag;
    endif;
    for g : Gen do
      undefine bank_in[b][g];
      bank_in[b][g].valid := false;
    endfor;
  end;

  rule "bank serves the fill port"
    !read_reg[b].valid & bank_in[b][GENS].valid &
    forall g : Gen do !bank_in[b][g].valid end
  ==>
  begin
    send_answer(GENS, Grant);
    if bank_in[b][GENS].read then
      read_reg[b].valid := true;
      read_reg[b].port := GENS;
      fill_reads_out := fill_reads_out + 1;
    endif;
    undefine bank_in[b][GENS];
    bank_in[b][GENS].valid := false;
  end;

  rule "bank returns read data"
    read_reg[b].valid &
    (read_reg[b].port = GENS | DELIVER_WHEN_FROZEN | !port[read_reg[b].port].frozen)
  ==>
  begin
    if read_reg[b].port = GENS then
      fill_data_msg := fill_data_msg + 1;
    else
      assert !data_msg[read_reg[b].port][read_reg[b].tag] "return slot overwritten before the lane showed it";
      data_msg[read_reg[b].port][read_reg[b].tag] := true;
    endif;
    undefine read_reg[b];
    read_reg[b].valid := false;
  end;
end;

-- fill port

ruleset b : Bank; read : boolean do
  rule "fill port sends a request"
    fill_sent < FILLS & !fill_waiting & (read | FILL_WRITES)
  ==>
  begin
    assert !bank_in[b][GENS].valid "bank gets a second request from one port";
    bank_in[b][GENS].valid := true;
    bank_in[b][GENS].read := read;
    fill_sent := fill_sent + 1;
    fill_waiting := true;
  end;
end;

rule "fill port takes its grant"
  answer[GENS] != NoAnswer
==>
begin
  assert fill_waiting & answer[GENS] = Grant "fill port refused or answered twice";
  fill_waiting := false;
  answer[GENS] := NoAnswer;
end;

rule "fill port takes read data"
  fill_data_msg > 0
==>
begin
  assert fill_reads_out > 0 "fill data with no read outstanding";
  fill_reads_out := fill_reads_out - 1;
  fill_data_msg := fill_data_msg - 1;
end;

-- row stall register

ruleset g : Gen do
  rule "row takes a queue report"
    status[g] != NoStatus
  ==>
  begin
    if status[g] = Busy then
      assert !row_busy[g] "busy report from a port already busy";
      row_busy[g] := true;
    else
      assert row_busy[g] "empty report from a port not busy";
      row_busy[g] := false;
    endif;
    status[g] := NoStatus;
  end;
end;

rule "row raises the stall"
  !row_stalled & (exists g : Gen do row_busy[g] end) &
  (forall g : Gen do control[g] = NoControl end)
==>
begin
  row_stalled := true;
  for g : Gen do
    control[g] := Stall;
  endfor;
end;

rule "row releases the stall"
  row_stalled & (forall g : Gen do !row_busy[g] & control[g] = NoControl end)
==>
begin
  row_stalled := false;
  for g : Gen do
    control[g] := Release;
  endfor;
end;

rule "all requests served"
  all_done()
==>
begin
end;

startstate "reset"
begin
  for g : Gen do
    undefine port[g];
    port[g].frozen := false;
    port[g].issued := 0;
    port[g].in_flight.valid := false;
    port[g].count := 0;
    port[g].busy := false;
    port[g].issue_ptr := 0;
    port[g].lane_ptr := 0;
    for s : Slot do
      port[g].slot[s] := Free;
      data_msg[g][s] := false;
    endfor;
    status[g] := NoStatus;
    control[g] := NoControl;
    row_busy[g] := false;
  endfor;
  for b : Bank do
    for p : Port do
      undefine bank_in[b][p];
      bank_in[b][p].valid := false;
    endfor;
    undefine read_reg[b];
    read_reg[b].valid := false;
    rr_pointer[b] := 0;
  endfor;
  for p : Port do
    answer[p] := NoAnswer;
  endfor;
  row_stalled := false;
  fill_sent := 0;
  fill_waiting := false;
  fill_reads_out := 0;
  fill_data_msg := 0;
end;

invariant "conflict queue within its depth"
  forall g : Gen do port[g].count <= QUEUE_DEPTH end;

cover "port frozen while its read data is still in a bank read register"
  exists b : Bank do
    read_reg[b].valid & read_reg[b].port < GENS & port[read_reg[b].port].frozen
  end;
