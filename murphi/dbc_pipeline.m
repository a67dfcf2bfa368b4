const
  QUEUES: 3;
  WORDS: 2;
  DOORBELLS: 2;
  DRAIN_DEPTH: 2;

  -- queue 2 is alone in word 1 with one doorbell and commands go to queue 0
  -- only, which keeps the liveness pass under five minutes
  OTHER_WORD_DOORBELLS: 1;
  COMMAND_QUEUE: 0;

  CLOSED_CYCLES: 2;

  -- FORWARD_SOURCES 1, TAKE_CREDITS false, MARKER_WHEN_IDLE false or
  -- CLOSED_CYCLES 1 gives an earlier design that the checks must reject
  FORWARD_SOURCES: 2;
  TAKE_CREDITS: true;
  MARKER_WHEN_IDLE: true;

  -- true fixes the first three requests to doorbells of A, X and B
  OPENING_A_X_B: false;

type
  Queue: 0..QUEUES-1;
  WordAddress: 0..WORDS-1;
  HalfIndex: 0..1;
  Sequence: 0..DOORBELLS;
  Id: 1..DOORBELLS;
  DrainCount: 0..DRAIN_DEPTH;
  DrainIndex: 0..DRAIN_DEPTH-1;

  OpKind: enum { LOOKUP, TAKE, FLUSH, INSTALL, REVOKE };
  RequestKind: enum { NO_REQUEST, DOORBELL_REQUEST, INSTALL_REQUEST, REVOKE_REQUEST };

  Half: record
    pending: boolean;
    count: Sequence;
    pidx: Sequence;
  end;

  Word: array [HalfIndex] of Half;

  Stage: record
    valid: boolean;
    kind: OpKind;
    queue: Queue;
    pidx: Sequence;
    key_hit: boolean;
    read: Word;
    arbitrary: boolean;
    hit1: boolean;
    hit2: boolean;
  end;

  WrittenWord: record
    valid: boolean;
    address: WordAddress;
    word: Word;
  end;

  Entry: record
    queue: Queue;
    pidx: Sequence;
    count: Sequence;
    revoke: boolean;
    marker: boolean;
  end;

  IdSet: array [Id] of boolean;

var
  -- bank registers
  s3: Stage;
  s4: Stage;
  s5: Stage;
  wr_d1: WrittenWord;
  wr_d2: Word;
  state_ram: array [WordAddress] of Word;
  key_valid: array [Queue] of boolean;
  pending_flag: array [Queue] of boolean;
  closed: 0..CLOSED_CYCLES;
  credits: DrainCount;
  flush_waiting: boolean;
  flush_queue: Queue;
  drain_count: DrainCount;
  drain: array [DrainIndex] of Entry;
  opening: 0..3;

  -- scoreboard
  command_open: boolean;
  issued: array [Queue] of Sequence;
  accepted: array [Queue] of IdSet;
  taken: array [Queue] of IdSet;
  delivered: array [Queue] of IdSet;
  barrier: array [Queue] of IdSet;
  revoke_acked: array [Queue] of boolean;

function WordOf(q: Queue): WordAddress;
begin
  return q / 2;
end;

function HalfOf(q: Queue): HalfIndex;
begin
  return q % 2;
end;

function OpeningQueue(step: 0..2): Queue;
begin
  switch step
  case 0: return 0;
  case 1: return 2;
  else return 1;
  end;
end;

function Budget(q: Queue): Sequence;
begin
  if WordOf(q) = WORDS - 1 then
    return OTHER_WORD_DOORBELLS;
  end;
  return DOORBELLS;
end;

function ReadsState(s: Stage): boolean;
begin
  return s.valid & (s.kind = LOOKUP | s.kind = TAKE | s.kind = FLUSH);
end;

function WritesState(s: Stage): boolean;
begin
  return s.valid & (s.kind = TAKE | s.kind = FLUSH | (s.kind = LOOKUP & s.key_hit));
end;

function WritesKey(s: Stage): boolean;
begin
  return s.valid & (s.kind = INSTALL | s.kind = REVOKE);
end;

function ReadsKey(s: Stage): boolean;
begin
  return s.valid & (s.kind = LOOKUP | s.kind = INSTALL | s.kind = REVOKE);
end;

-- expected half of a queue from the scoreboard
function Expected(q: Queue): Half;
var h: Half;
begin
  h.pending := false;
  h.count := 0;
  h.pidx := 0;
  for i: Id do
    if accepted[q][i] then
      h.pidx := i;
      if !taken[q][i] then
        h.pending := true;
        h.count := h.count + 1;
      end;
    end;
  end;
  return h;
end;

function InFlight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if s3.valid & (s3.kind = TAKE | s3.kind = FLUSH) then n := n + 1; end;
  if s4.valid & (s4.kind = TAKE | s4.kind = FLUSH) then n := n + 1; end;
  if s5.valid & (s5.kind = TAKE | s5.kind = FLUSH) then n := n + 1; end;
  return n;
end;

function InFlightFor(s: Stage; q: Queue): boolean;
begin
  return s.valid & (s.kind = TAKE | s.kind = FLUSH) & s.queue = q;
end;

function ArbitraryReadUsed(): boolean;
begin
  return WritesState(s5) & !s5.hit1 & !s5.hit2 & s5.arbitrary;
end;

function DrainSlot(): boolean;
begin
  if TAKE_CREDITS then
    return credits > 0;
  end;
  return drain_count < DRAIN_DEPTH;
end;

function TakeIssues(kind: RequestKind): boolean;
begin
  return kind = NO_REQUEST & !flush_waiting & DrainSlot()
       & exists q: Queue do pending_flag[q] end;
end;

function Quiescent(): boolean;
begin
  return !s3.valid & !s4.valid & !s5.valid & !flush_waiting & !command_open
       & drain_count = 0
       & forall q: Queue do !pending_flag[q] end
       & forall a: WordAddress do forall h: HalfIndex do !state_ram[a][h].pending end end;
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

startstate
begin
  ClearStage(s3);
  ClearStage(s4);
  ClearStage(s5);
  undefine wr_d1;
  wr_d1.valid := false;
  undefine wr_d2;
  for a: WordAddress do
    for h: HalfIndex do
      state_ram[a][h].pending := false;
      state_ram[a][h].count := 0;
      state_ram[a][h].pidx := 0;
    end;
  end;
  for q: Queue do
    key_valid[q] := true;
    pending_flag[q] := false;
    issued[q] := 0;
    revoke_acked[q] := false;
    for i: Id do
      accepted[q][i] := false;
      taken[q][i] := false;
      delivered[q][i] := false;
      barrier[q][i] := false;
    end;
  end;
  closed := 0;
  credits := DRAIN_DEPTH;
  flush_waiting := false;
  undefine flush_queue;
  drain_count := 0;
  undefine drain;
  command_open := false;
  opening := 3;
  if OPENING_A_X_B then
    opening := 0;
  end;
end;

-- a read on the edge of a same-word write returns any word. the value is
-- picked here, just before the merge that uses it, which is equivalent
-- because nothing reads it earlier
ruleset h: HalfIndex; pending: boolean; count: Sequence; pidx: Sequence do
  rule "state ram read on a write edge"
    ArbitraryReadUsed() & isundefined(s5.read[h].pending)
  ==>
  begin
    s5.read[h].pending := pending;
    s5.read[h].count := count;
    s5.read[h].pidx := pidx;
    if !isundefined(s5.read[1 - h].pending) then
      s5.arbitrary := false;
    end;
  end;
end;

ruleset kind: RequestKind; rq: Queue; ready: boolean; pick: Queue do
  rule "clock"
    !ArbitraryReadUsed()
    & (kind = NO_REQUEST -> rq = 0)
    & (kind = DOORBELL_REQUEST -> closed = 0 & issued[rq] < Budget(rq))
    & ((kind = INSTALL_REQUEST | kind = REVOKE_REQUEST) -> closed = 0 & !command_open & rq = COMMAND_QUEUE)
    & (TakeIssues(kind) -> pending_flag[pick])
    & (!TakeIssues(kind) -> pick = 0)
    & (drain_count = 0 -> !ready)
    & (opening < 3 -> kind = DOORBELL_REQUEST & rq = OpeningQueue(opening))
  ==>
  var
    q: Queue;
    base: Word;
    written: Word;
    write_enable: boolean;
    push: boolean;
    entry: Entry;
    credit_back: 0..2;
    set_flag: boolean;
    next3: Stage;
    next4: Stage;
    next5: Stage;
    covered: 0..DOORBELLS;
    expect: Half;
  begin
    write_enable := false;
    push := false;
    set_flag := false;
    credit_back := 0;
    undefine written;
    undefine entry;

    -- cycle 5: merge and write
    if WritesState(s5) then
      q := s5.queue;
      if s5.hit1 then
        base := wr_d1.word;
      elsif s5.hit2 then
        base := wr_d2;
      else
        base := s5.read;
      end;
      written := base;
      write_enable := true;
      expect := Expected(q);
      alias h: written[HalfOf(q)] do
        switch s5.kind
        case LOOKUP:
          if !key_valid[q] then
            error "doorbell accepted on a key that was revoked before its merge";
          end;
          assert h.pending = expect.pending "verdict says new for a coalesced doorbell or the reverse";
          accepted[q][s5.pidx] := true;
          if h.pending then
            h.count := h.count + 1;
          else
            h.count := 1;
          end;
          h.pidx := s5.pidx;
          h.pending := true;
          set_flag := true;

        case TAKE, FLUSH:
          if h.pending | (s5.kind = FLUSH & MARKER_WHEN_IDLE) then
            entry.queue := q;
            entry.revoke := s5.kind = FLUSH & h.pending;
            entry.marker := s5.kind = FLUSH & !h.pending;
            if h.pending then
              assert h.pidx = expect.pidx & h.count = expect.count
                "drain entry is not the latest coalesced doorbell";
              entry.pidx := h.pidx;
              entry.count := h.count;
            end;
            push := true;
          else
            credit_back := credit_back + 1;
          end;
          assert h.pending = expect.pending "take disagrees with the accepted doorbells";
          for i: Id do
            if accepted[q][i] then
              taken[q][i] := true;
            end;
          end;
          if s5.kind = FLUSH then
            for i: Id do
              if barrier[q][i] & !taken[q][i] then
                error "flush left a doorbell accepted before the revoke";
              end;
            end;
          end;
          h.pending := false;
          h.count := 0;

        else
          error "unexpected operation in the state merge";
        end;
      end;

      for k: HalfIndex do
        if WordOf(q) * 2 + k < QUEUES then
          assert written[k] = Expected(WordOf(q) * 2 + k) "state word written with a stale half";
        end;
      end;
    end;

    -- cycle 5: key write
    if WritesKey(s5) then
      q := s5.queue;
      if ReadsKey(s3) then
        error "key ram read and written on one edge";
      end;
      if s5.kind = INSTALL then
        key_valid[q] := true;
        revoke_acked[q] := false;
        command_open := false;
      else
        if flush_waiting then
          error "revoke while an earlier flush still waits";
        end;
        key_valid[q] := false;
        barrier[q] := accepted[q];
      end;
    end;

    -- drain buffer pop
    if ready then
      alias e: drain[0] do
        if !e.marker then
          if revoke_acked[e.queue] then
            error "doorbell of a revoked queue leaves after the revoke completed";
          end;
          covered := 0;
          for i: Id do
            if i <= e.pidx & taken[e.queue][i] & !delivered[e.queue][i] then
              delivered[e.queue][i] := true;
              covered := covered + 1;
            end;
          end;
          assert covered = e.count & covered > 0 "drain entry repeats or skips a doorbell";
        end;
        if e.marker | e.revoke then
          for i: Id do
            if barrier[e.queue][i] & !delivered[e.queue][i] then
              error "end of revoke leaves ahead of an earlier doorbell";
            end;
          end;
          command_open := false;
          revoke_acked[e.queue] := true;
        end;
      end;
      for i: DrainIndex do
        if i < drain_count - 1 then
          drain[i] := drain[i + 1];
        end;
      end;
      drain_count := drain_count - 1;
      undefine drain[drain_count];
      credit_back := credit_back + 1;
    end;

    -- drain buffer push
    if push then
      if drain_count = DRAIN_DEPTH then
        error "push into a full drain buffer";
      end;
      drain[drain_count] := entry;
      drain_count := drain_count + 1;
    end;

    -- cycle 4 to 5: registered read data and matches
    next5 := s4;
    if ReadsState(s4) then
      next5.hit1 := WritesState(s5) & WordOf(s4.queue) = WordOf(s5.queue);
      next5.hit2 := FORWARD_SOURCES = 2 & wr_d1.valid & WordOf(s4.queue) = wr_d1.address;
    end;

    -- cycle 3 to 4: key and state ram read
    next4 := s3;
    if s3.valid & s3.kind = LOOKUP then
      next4.key_hit := key_valid[s3.queue];
    end;
    if ReadsState(s3) then
      if write_enable & WordOf(s3.queue) = WordOf(s5.queue) then
        undefine next4.read;
        next4.arbitrary := true;
      else
        next4.read := state_ram[WordOf(s3.queue)];
        next4.arbitrary := false;
      end;
    end;

    -- bank input register
    ClearStage(next3);
    if kind != NO_REQUEST then
      next3.valid := true;
      next3.queue := rq;
      switch kind
      case DOORBELL_REQUEST:
        next3.kind := LOOKUP;
        issued[rq] := issued[rq] + 1;
        next3.pidx := issued[rq];
      case INSTALL_REQUEST:
        next3.kind := INSTALL;
        command_open := true;
      case REVOKE_REQUEST:
        next3.kind := REVOKE;
        command_open := true;
      end;
    elsif flush_waiting & DrainSlot() then
      next3.valid := true;
      next3.kind := FLUSH;
      next3.queue := flush_queue;
      pending_flag[flush_queue] := false;
      if TAKE_CREDITS then
        credits := credits - 1;
      end;
      flush_waiting := false;
      undefine flush_queue;
    elsif TakeIssues(kind) then
      next3.valid := true;
      next3.kind := TAKE;
      next3.queue := pick;
      pending_flag[pick] := false;
      if TAKE_CREDITS then
        credits := credits - 1;
      end;
    end;

    if opening < 3 then
      opening := opening + 1;
    end;

    -- input closes for two cycles after a command
    if kind = INSTALL_REQUEST | kind = REVOKE_REQUEST then
      closed := CLOSED_CYCLES;
    elsif closed > 0 then
      closed := closed - 1;
    end;

    -- as in the RTL, a clear by an issue wins over a set by a merge on the
    -- same edge, because the issued take or flush reads the merged word
    if set_flag & !(next3.valid & (next3.kind = TAKE | next3.kind = FLUSH) & next3.queue = s5.queue) then
      pending_flag[s5.queue] := true;
    end;
    if WritesKey(s5) & s5.kind = REVOKE then
      flush_waiting := true;
      flush_queue := s5.queue;
    end;
    if TAKE_CREDITS then
      credits := credits + credit_back;
    end;

    -- state ram write and forwarding registers
    if write_enable then
      state_ram[WordOf(s5.queue)] := written;
    end;
    wr_d2 := wr_d1.word;
    wr_d1.valid := write_enable;
    if write_enable then
      wr_d1.address := WordOf(s5.queue);
      wr_d1.word := written;
    end;

    s3 := next3;
    s4 := next4;
    s5 := next5;

    -- clear what no later cycle reads
    if !s4.valid then
      ClearStage(s4);
    end;
    if !s5.valid then
      ClearStage(s5);
    elsif !WritesState(s5) | s5.hit1 | s5.hit2 then
      undefine s5.read;
      undefine s5.arbitrary;
    end;
    if !(WritesState(s5) & s5.hit2) then
      undefine wr_d2;
    end;
    if !wr_d1.valid then
      undefine wr_d1;
      wr_d1.valid := false;
    elsif !(WritesState(s5) & s5.hit1)
        & !(FORWARD_SOURCES = 2 & ReadsState(s4) & WordOf(s4.queue) = wr_d1.address) then
      undefine wr_d1.word;
    end;
  end;
end;

invariant "credits match free drain entries"
  TAKE_CREDITS -> credits + drain_count + InFlight() = DRAIN_DEPTH;

invariant "no stranded pending queue"
  forall q: Queue do
    state_ram[WordOf(q)][HalfOf(q)].pending ->
      (pending_flag[q] | (flush_waiting & flush_queue = q)
       | InFlightFor(s3, q) | InFlightFor(s4, q) | InFlightFor(s5, q))
  end;

invariant "every accepted doorbell delivered when idle"
  Quiescent() -> forall q: Queue do forall i: Id do accepted[q][i] = delivered[q][i] end end;

liveness "drains to idle"
  Quiescent();
