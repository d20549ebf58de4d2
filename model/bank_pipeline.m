-- CONSTANTS

-- An operation granted in cycle g reads in g+1 (R), has its read data registered in g+3 (D), merges in
-- g+5 (Y) and writes in g+6 (W). Its word stays a forwarding source up to g+9.
const
  WORDS : 2;
  LANE_DEPTH : 2;
  QUEUE_DEPTH : 2;
  READ_AGE : 1;
  MERGE_AGE : 5;
  WRITE_AGE : 6;
  LAST_AGE : 9;

type
  address_t : 0..WORDS - 1;
  age_t : 1..LAST_AGE;
  lane_count_t : 0..LANE_DEPTH;
  queue_count_t : 0..QUEUE_DEPTH;
  op_kind_t : enum { OP_NONE, OP_UPDATE, OP_SWEEP, OP_READOUT, OP_WRITTEN };

  -- Newest is set for the read data from the read to the merge, and for the merged word after it, while
  -- they equal the sequential result of every operation merged so far.
  stage_t : record
    kind : op_kind_t;
    address : address_t;
    reads : boolean;
    writes : boolean;
    newest : boolean;
  end;

var
  -- SRAM
  -- Operations merge in grant order, so an update or sweep makes the newest word of its address at its merge.
  memory_newest : array [address_t] of boolean;

  -- UPDATE LANE
  -- The lane buffer and the bank queue hold only counts, and the word of an update is chosen when it is
  -- granted. The word does not steer the pipeline before then, so the bank still sees every sequence that
  -- queued updates can give it.
  top_credits : lane_count_t;
  input_valid : boolean;
  buffer_count : lane_count_t;
  queue_count : queue_count_t;
  credit_pulse : boolean;

  -- READOUT
  -- The readout walks the words in raster order and holds at most one request at the bank.
  readout_pending : boolean;
  readout_request_address : address_t;
  readout_return_address : address_t;

  -- SWEEP
  sweep_active : boolean;
  sweep_address : address_t;

  -- PIPELINE
  stage : array [age_t] of stage_t;

-- OPERATIONS

function modifies(kind : op_kind_t) : boolean;
begin
  return kind = OP_UPDATE | kind = OP_SWEEP;
end;

procedure clear_stage(age : age_t);
begin
  undefine stage[age];
  stage[age].kind := OP_NONE;
end;

-- Nearest in-flight operation to the word, one to four cycles older, or zero.
function hit(address : address_t) : 0..4;
begin
  for age := READ_AGE to MERGE_AGE - 1 do
    if stage[age].kind != OP_NONE then
      if stage[age].address = address then
        return age;
      end;
    end;
  end;
  return 0;
end;

-- CYCLE

ruleset update_address : address_t; send : boolean; sweep_start : boolean; readout_request : boolean do
  rule "cycle"
    (update_address = 0 | queue_count > 0)
    & (!send | top_credits > 0)
    & (!sweep_start | !sweep_active)
    & (!readout_request | !readout_pending)
  ==>
  var
    address : address_t;
    source : boolean;
    found : boolean;
    slot_free : boolean;
    nearest : 0..4;
    granted : boolean;
    pick : stage_t;
    work_waiting : boolean;
    moved : boolean;
  begin
    -- SRAM read
    if stage[READ_AGE].kind != OP_NONE then
      if stage[READ_AGE].reads then
        if stage[WRITE_AGE].kind != OP_NONE then
          if stage[WRITE_AGE].writes then
            error "read and write in one SRAM slot";
          end;
        end;
        stage[READ_AGE].newest := memory_newest[stage[READ_AGE].address];
      end;
    end;

    -- SRAM write
    if stage[WRITE_AGE].kind != OP_NONE then
      if stage[WRITE_AGE].writes then
        memory_newest[stage[WRITE_AGE].address] := stage[WRITE_AGE].newest;
      end;
    end;

    -- merge stage
    if stage[MERGE_AGE].kind != OP_NONE then
      address := stage[MERGE_AGE].address;
      found := false;
      for age := MERGE_AGE + 1 to LAST_AGE do
        if !found & stage[age].kind != OP_NONE then
          if stage[age].address = address then
            source := stage[age].newest;
            found := true;
          end;
        end;
      end;
      if !found then
        if !stage[MERGE_AGE].reads then
          error "operation without a read finds no word to forward";
        end;
        source := stage[MERGE_AGE].newest;
      end;
      if !source then
        error "merge takes a word older than the sequential result";
      end;
      if modifies(stage[MERGE_AGE].kind) then
        memory_newest[address] := false;
        for age : age_t do
          if stage[age].kind != OP_NONE then
            if stage[age].address = address & !isundefined(stage[age].newest) then
              stage[age].newest := false;
            end;
          end;
        end;
      end;
      if stage[MERGE_AGE].kind = OP_READOUT then
        if address != readout_return_address then
          error "readout word out of issue order";
        end;
        readout_return_address := (readout_return_address + 1) % WORDS;
      end;
      undefine stage[MERGE_AGE].reads;
      stage[MERGE_AGE].newest := true;
    end;

    -- bank arbiter
    -- The operation now in Y writes in the cycle in which a granted operation would read.
    slot_free := true;
    if stage[MERGE_AGE].kind != OP_NONE then
      slot_free := !stage[MERGE_AGE].writes;
    end;
    granted := false;
    undefine pick;
    pick.kind := OP_NONE;
    if queue_count > 0 then
      nearest := hit(update_address);
      if nearest != 0 | slot_free then
        pick.kind := OP_UPDATE;
        pick.address := update_address;
        pick.reads := nearest = 0;
        pick.writes := true;
        queue_count := queue_count - 1;
        granted := true;

        -- write merge
        for age := READ_AGE to MERGE_AGE - 1 do
          if modifies(stage[age].kind) then
            if stage[age].address = pick.address then
              stage[age].writes := false;
            end;
          end;
        end;
      end;
    elsif slot_free & readout_pending then
      pick.kind := OP_READOUT;
      pick.address := readout_request_address;
      pick.reads := true;
      pick.writes := false;
      readout_pending := false;
      readout_request_address := (readout_request_address + 1) % WORDS;
      granted := true;
    elsif slot_free & sweep_active then
      pick.kind := OP_SWEEP;
      pick.address := sweep_address;
      pick.reads := true;
      pick.writes := true;
      if sweep_address = WORDS - 1 then
        sweep_active := false;
        undefine sweep_address;
      else
        sweep_address := sweep_address + 1;
      end;
      granted := true;
    end;

    -- A grant waits only for a write, and every write belongs to an earlier grant, so work never waits more
    -- than the pipeline depth.
    work_waiting := queue_count > 0 | readout_pending | sweep_active;
    if work_waiting & !granted & slot_free then
      error "bank idles with work waiting";
    end;

    -- pipeline shift
    for age := LAST_AGE to 2 by -1 do
      stage[age] := stage[age - 1];
    end;
    stage[1] := pick;
    if stage[WRITE_AGE + 1].kind != OP_NONE then
      stage[WRITE_AGE + 1].kind := OP_WRITTEN;
      undefine stage[WRITE_AGE + 1].writes;
    end;

    -- lane to bank queue
    -- An update leaves its lane at most once a cycle, straight from the input register when the lane is
    -- empty, and the lane returns its credit as it leaves.
    moved := false;
    if buffer_count > 0 & queue_count < QUEUE_DEPTH then
      buffer_count := buffer_count - 1;
      queue_count := queue_count + 1;
      moved := true;
    end;
    if input_valid then
      if buffer_count = 0 & !moved & queue_count < QUEUE_DEPTH then
        queue_count := queue_count + 1;
        moved := true;
      else
        if buffer_count = LANE_DEPTH then
          error "lane buffer overflow";
        end;
        buffer_count := buffer_count + 1;
      end;
    end;
    if credit_pulse then
      top_credits := top_credits + 1;
    end;
    credit_pulse := moved;

    -- input register
    input_valid := send;
    if send then
      top_credits := top_credits - 1;
    end;

    -- readout and sweep requests
    if readout_request then
      readout_pending := true;
    end;
    if sweep_start then
      sweep_active := true;
      sweep_address := 0;
    end;
  end;
end;

-- START

startstate
begin
  for a : address_t do
    memory_newest[a] := true;
  end;
  top_credits := LANE_DEPTH;
  input_valid := false;
  buffer_count := 0;
  queue_count := 0;
  credit_pulse := false;
  readout_pending := false;
  readout_request_address := 0;
  readout_return_address := 0;
  sweep_active := false;
  undefine sweep_address;
  for age : age_t do
    clear_stage(age);
  end;
end;

-- PROPERTIES

invariant "SRAM word is the newest when no write is pending"
  forall a : address_t do
    (forall age : age_t do
       age > WRITE_AGE | !modifies(stage[age].kind) | stage[age].address != a
     end)
    -> memory_newest[a]
  end;

invariant "update credits match the buffered and in-flight updates"
  top_credits + (input_valid ? 1 : 0) + buffer_count + (credit_pulse ? 1 : 0) = LANE_DEPTH;
