const
  QUEUES: 2;
  DOORBELLS: 3;
  PIPE_DEPTH: 3;
  DRAIN_DEPTH: 2;
  STAGE_DEPTH: 2;
  FIFO_MAX: 2;

  -- false gives an earlier design that the checks must reject
  MARKER_AT_HEAD: true;
  MARKER_WHEN_IDLE: true;

type
  Queue: 0..QUEUES-1;
  Sequence: 0..DOORBELLS;
  PipeCount: 0..PIPE_DEPTH;
  PipeIndex: 0..PIPE_DEPTH-1;
  FifoCount: 0..FIFO_MAX;
  FifoIndex: 0..FIFO_MAX-1;

  OpKind: enum { LOOKUP, TAKE, FLUSH, INSTALL, REVOKE };
  RegState: enum { REG_IDLE, REG_INSTALL, REG_REVOKE };

  Op: record
    kind: OpKind;
    queue: Queue;
  end;

  Half: record
    pending: boolean;
    count: Sequence;
    pidx: Sequence;
  end;

  Entry: record
    queue: Queue;
    pidx: Sequence;
    count: Sequence;
    revoke: boolean;
    marker: boolean;
  end;

  Fifo: record
    count: FifoCount;
    entry: array [FifoIndex] of Entry;
  end;

var
  -- register port
  reg_state: RegState;
  reg_queue: Queue;
  command_valid: boolean;
  command: Op;
  install_done: boolean;
  revoke_done: boolean;

  -- bank
  key_valid: array [Queue] of boolean;
  pending_flag: array [Queue] of boolean;
  queue_state: array [Queue] of Half;
  pipe_count: PipeCount;
  pipe: array [PipeIndex] of Op;
  flush_waiting: boolean;
  flush_queue: Queue;
  credits: 0..DRAIN_DEPTH;

  -- drain path
  drain: Fifo;
  stage: Fifo;
  egress: Fifo;

  -- scoreboard
  issued: array [Queue] of Sequence;
  accepted: array [Queue] of Sequence;
  delivered: array [Queue] of Sequence;
  barrier: array [Queue] of Sequence;
  revoke_acked: array [Queue] of boolean;

procedure FifoPush(var f: Fifo; depth: FifoCount; e: Entry);
begin
  if f.count = depth then
    error "push into a full drain fifo";
  end;
  f.entry[f.count] := e;
  f.count := f.count + 1;
end;

procedure FifoPop(var f: Fifo);
begin
  for i: FifoIndex do
    if i < f.count - 1 then
      f.entry[i] := f.entry[i + 1];
    end;
  end;
  f.count := f.count - 1;
  undefine f.entry[f.count];
end;

procedure PipeAppend(kind: OpKind; q: Queue);
begin
  pipe[pipe_count].kind := kind;
  pipe[pipe_count].queue := q;
  pipe_count := pipe_count + 1;
end;

procedure CompleteRevoke();
begin
  if revoke_done then
    error "second revoke completion before the ack";
  end;
  revoke_done := true;
end;

function InFlight(): PipeCount;
var n: PipeCount;
begin
  n := 0;
  for i: PipeIndex do
    if i < pipe_count & (pipe[i].kind = TAKE | pipe[i].kind = FLUSH) then
      n := n + 1;
    end;
  end;
  return n;
end;

function Quiescent(): boolean;
begin
  return reg_state = REG_IDLE & !command_valid & !install_done & !revoke_done
       & pipe_count = 0 & !flush_waiting
       & drain.count = 0 & stage.count = 0 & egress.count = 0
       & forall q: Queue do !pending_flag[q] & !queue_state[q].pending end;
end;

startstate
begin
  reg_state := REG_IDLE;
  undefine reg_queue;
  command_valid := false;
  undefine command;
  install_done := false;
  revoke_done := false;

  for q: Queue do
    key_valid[q] := true;
    pending_flag[q] := false;
    queue_state[q].pending := false;
    queue_state[q].count := 0;
    queue_state[q].pidx := 0;
    issued[q] := 0;
    accepted[q] := 0;
    delivered[q] := 0;
    barrier[q] := 0;
    revoke_acked[q] := false;
  end;
  pipe_count := 0;
  undefine pipe;
  flush_waiting := false;
  undefine flush_queue;
  credits := DRAIN_DEPTH;

  drain.count := 0;
  undefine drain.entry;
  stage.count := 0;
  undefine stage.entry;
  egress.count := 0;
  undefine egress.entry;
end;

-- requester
ruleset q: Queue do
  rule "register install"
    reg_state = REG_IDLE
  ==>
  begin
    reg_state := REG_INSTALL;
    reg_queue := q;
    command_valid := true;
    command.kind := INSTALL;
    command.queue := q;
  end;

  rule "register revoke"
    reg_state = REG_IDLE
  ==>
  begin
    reg_state := REG_REVOKE;
    reg_queue := q;
    command_valid := true;
    command.kind := REVOKE;
    command.queue := q;
  end;
end;

rule "register ack"
  install_done | revoke_done
==>
begin
  if install_done then
    if reg_state != REG_INSTALL then
      error "install done while no install is open";
    end;
    install_done := false;
  else
    if reg_state != REG_REVOKE then
      error "revoke completion while no revoke is open";
    end;
    assert delivered[reg_queue] = barrier[reg_queue]
      "reg_ack before an earlier doorbell of the revoked queue left egress";
    revoke_acked[reg_queue] := true;
    revoke_done := false;
  end;
  reg_state := REG_IDLE;
  undefine reg_queue;
end;

-- bank input, commands first
rule "bank takes command"
  command_valid & pipe_count < PIPE_DEPTH
==>
begin
  PipeAppend(command.kind, command.queue);
  command_valid := false;
  undefine command;
end;

ruleset q: Queue do
  rule "doorbell"
    issued[q] < DOORBELLS & !command_valid & pipe_count < PIPE_DEPTH
  ==>
  begin
    PipeAppend(LOOKUP, q);
    issued[q] := issued[q] + 1;
  end;

  rule "take issue"
    pending_flag[q] & !flush_waiting & credits > 0 & pipe_count < PIPE_DEPTH
  ==>
  begin
    pending_flag[q] := false;
    credits := credits - 1;
    PipeAppend(TAKE, q);
  end;
end;

rule "flush issue"
  flush_waiting & credits > 0 & pipe_count < PIPE_DEPTH
==>
begin
  pending_flag[flush_queue] := false;
  credits := credits - 1;
  PipeAppend(FLUSH, flush_queue);
  flush_waiting := false;
  undefine flush_queue;
end;

-- merge and drain push
rule "bank merge"
  pipe_count > 0
==>
var
  op: Op;
  e: Entry;
begin
  op := pipe[0];
  for i: PipeIndex do
    if i < pipe_count - 1 then
      pipe[i] := pipe[i + 1];
    end;
  end;
  pipe_count := pipe_count - 1;
  undefine pipe[pipe_count];

  alias h: queue_state[op.queue] do
    switch op.kind
    case LOOKUP:
      if key_valid[op.queue] then
        accepted[op.queue] := accepted[op.queue] + 1;
        if h.pending then
          h.count := h.count + 1;
        else
          h.count := 1;
        end;
        h.pidx := accepted[op.queue];
        h.pending := true;
        pending_flag[op.queue] := true;
      end;

    case TAKE:
      if h.pending then
        e.queue := op.queue;
        e.pidx := h.pidx;
        e.count := h.count;
        e.revoke := false;
        e.marker := false;
        FifoPush(drain, DRAIN_DEPTH, e);
        h.pending := false;
        h.count := 0;
      else
        credits := credits + 1;
      end;

    case FLUSH:
      if h.pending | MARKER_WHEN_IDLE then
        e.queue := op.queue;
        e.revoke := true;
        e.marker := !h.pending;
        if h.pending then
          e.pidx := h.pidx;
          e.count := h.count;
        end;
        FifoPush(drain, DRAIN_DEPTH, e);
      else
        credits := credits + 1;
      end;
      h.pending := false;
      h.count := 0;

    case INSTALL:
      key_valid[op.queue] := true;
      revoke_acked[op.queue] := false;
      if install_done then
        error "second install done before the ack";
      end;
      install_done := true;

    case REVOKE:
      if flush_waiting then
        error "revoke while a flush still waits";
      end;
      key_valid[op.queue] := false;
      barrier[op.queue] := accepted[op.queue];
      flush_waiting := true;
      flush_queue := op.queue;

    else
      error "unexpected operation in the bank pipeline";
    end;
  end;
end;

-- drain tree and egress
rule "drain buffer pop"
  drain.count > 0 & stage.count < STAGE_DEPTH
==>
begin
  FifoPush(stage, STAGE_DEPTH, drain.entry[0]);
  FifoPop(drain);
  credits := credits + 1;
end;

rule "drain stage pop"
  stage.count > 0 & egress.count < STAGE_DEPTH
==>
begin
  if stage.entry[0].marker & !MARKER_AT_HEAD then
    CompleteRevoke();
  else
    FifoPush(egress, STAGE_DEPTH, stage.entry[0]);
  end;
  FifoPop(stage);
end;

rule "marker at egress head"
  MARKER_AT_HEAD & egress.count > 0 & egress.entry[0].marker
==>
begin
  CompleteRevoke();
  FifoPop(egress);
end;

rule "scheduler accepts"
  egress.count > 0 & !egress.entry[0].marker
==>
begin
  alias e: egress.entry[0] do
    assert !revoke_acked[e.queue]
      "doorbell of a revoked queue reached egress after reg_ack";
    assert e.pidx - e.count = delivered[e.queue]
      "egress word skips or repeats a doorbell";
    delivered[e.queue] := e.pidx;
    if e.revoke then
      CompleteRevoke();
    end;
  end;
  FifoPop(egress);
end;

invariant "credits match free drain entries"
  credits + drain.count + InFlight() = DRAIN_DEPTH;

invariant "no stranded pending queue"
  forall q: Queue do
    queue_state[q].pending ->
      (pending_flag[q] | (flush_waiting & flush_queue = q)
       | exists i: PipeIndex do
           i < pipe_count & pipe[i].queue = q & (pipe[i].kind = TAKE | pipe[i].kind = FLUSH)
         end)
  end;

invariant "every accepted doorbell delivered when idle"
  Quiescent() -> forall q: Queue do delivered[q] = accepted[q] end;

liveness "drains to idle"
  Quiescent();
