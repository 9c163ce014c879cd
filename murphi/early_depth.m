-- CONSTANTS

const
  POSITIONS     : 2;   -- quads (0,0) and (1,0): one word address, even and odd x
  MAX_IN_FLIGHT : 3;   -- quads in D0 to D3
  DEPTHS        : 2;
  CLEAR_DEPTH   : 1;

  -- DEPTH_CTRL function code; NOTEQUAL both passes and fails in either direction
  DEPTH_FUNCTION : 5;

  -- Where the scoreboard's wait stops the quads behind it. ADMISSION is the
  -- design: D0 to D3 never stall, and a quad enters D0 only with room behind
  -- D3, so the wait is an input bubble. FREEZE holds D0 to D3 in place.
  ADMISSION  : 0;
  FREEZE     : 1;
  STALL_MODE : ADMISSION;

  -- 0 is the design, and the others are the broken variants for make model-variants
  VARIANT          : 0;
  NO_FORWARDING    : 1;
  NO_LOOP_BYPASS   : 2;
  PAIRED_WORD      : 3;
  UNMERGED_FORWARD : 4;
  STALL_ON_HAZARD  : 5;
  OLDER_FORWARD    : 6;

-- TYPES

type
  position_t : 0..POSITIONS-1;
  row_t      : 0..1;   -- one pixel of each row is modelled, since a row is one word
  depth_t    : 0..DEPTHS-1;
  mask_t     : 0..3;   -- bit 0 upper row, bit 1 lower row
  sequence_t : 0..3;
  stage_t    : 0..3;   -- D0 read, D1 bank output, D2 compare, D3 write
  bank_t     : 0..3;
  function_t : 0..7;

  depth_pair_t : array [row_t] of depth_t;

  -- old_depth is the bank output or a forwarded word; survivors and merged
  -- (the word as written) exist in D3 only
  stage_register_t : record
    valid     : boolean;
    position  : position_t;
    covered   : mask_t;
    depth     : depth_pair_t;
    sequence  : sequence_t;
    old_depth : depth_pair_t;
    survivors : mask_t;
    merged    : depth_pair_t;
  end;

-- STATE

var
  stage           : array [stage_t] of stage_register_t;
  stored          : array [position_t] of depth_pair_t;
  scoreboard_busy : boolean;

  -- reference state, in record order
  reference : array [position_t] of depth_pair_t;
  next_in   : sequence_t;

-- FUNCTIONS

function passes(code : function_t; depth : depth_t; old : depth_t) : boolean;
begin
  switch code
    case 0 : return false;
    case 1 : return depth < old;
    case 2 : return depth = old;
    case 3 : return depth <= old;
    case 4 : return depth > old;
    case 5 : return depth != old;
    case 6 : return depth >= old;
    else return true;
  end;
end;

function bit(mask : mask_t; row : row_t) : boolean;
begin
  return ((mask >> row) & 1) = 1;
end;

-- Banks 0 and 1 hold even-x quads, 2 and 3 odd-x quads. The paired-word
-- variant is the layout in which a word held one pixel of two adjacent quads.
function bank_of(position : position_t; row : row_t) : bank_t;
begin
  if VARIANT = PAIRED_WORD then
    return row;
  end;
  return 2 * (position % 2) + row;
end;

function address_of(position : position_t) : 0..127;
begin
  return position / 2;
end;

function holds(index : stage_t; position : position_t) : boolean;
begin
  return stage[index].valid & stage[index].position = position;
end;

function held_from(first : stage_t; position : position_t) : boolean;
begin
  return exists later : stage_t do
    later >= first & holds(later, position)
  end;
end;

function occupied() : 0..4;
var total : 0..4;
begin
  total := 0;
  for index : stage_t do
    if stage[index].valid then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure clear_stage(index : stage_t);
begin
  stage[index].valid := false;
  undefine stage[index].position;
  undefine stage[index].covered;
  undefine stage[index].depth;
  undefine stage[index].sequence;
  undefine stage[index].old_depth;
  undefine stage[index].survivors;
  undefine stage[index].merged;
end;

-- INITIAL STATE

startstate "reset"
  for index : stage_t do
    clear_stage(index);
  end;
  for position : position_t do
    for row : row_t do
      stored[position][row] := CLEAR_DEPTH;
      reference[position][row] := CLEAR_DEPTH;
    end;
  end;
  scoreboard_busy := false;
  next_in := 0;
end;

-- ONE CORE CLOCK

-- A quad offers only its covered rows' depths, so the others stay undefined.
ruleset offer : boolean; position : position_t; covered : 1..3;
        upper : depth_t; lower : depth_t; scoreboard_ready : boolean do
  rule "clock edge"
    (offer | (position = 0 & covered = 1 & upper = 0 & lower = 0))
    & (bit(covered, 0) | upper = 0)
    & (bit(covered, 1) | lower = 0)
    & (!offer | occupied() - (stage[3].valid ? 1 : 0) < MAX_IN_FLIGHT)
    & ((STALL_MODE = FREEZE & scoreboard_busy) | !scoreboard_ready)
  ==>
  var
    stall        : boolean;
    reads        : boolean;
    writes       : boolean;
    loop_forward : boolean;
    old          : depth_pair_t;
    next         : array [stage_t] of stage_register_t;
  begin
    -- STALLS
    stall := STALL_MODE = FREEZE & stage[3].valid & stage[3].survivors != 0
             & scoreboard_busy & !scoreboard_ready;
    if VARIANT = STALL_ON_HAZARD & stage[0].valid & held_from(1, stage[0].position) then
      stall := true;
    end;

    if stall then
      if scoreboard_ready then
        scoreboard_busy := false;
      end;
    else

      -- BANK PORTS
      reads := stage[0].valid & (VARIANT = NO_FORWARDING | !held_from(1, stage[0].position));
      writes := stage[3].valid & stage[3].survivors != 0;
      if reads & writes then
        for read_row : row_t do
          for write_row : row_t do
            if bit(stage[3].survivors, write_row) then
              assert !(bank_of(stage[0].position, read_row) = bank_of(stage[3].position, write_row)
                       & address_of(stage[0].position) = address_of(stage[3].position))
                "bank: word read and written on one edge";
            end;
          end;
        end;
      end;

      -- D3 TO SCOREBOARD
      if STALL_MODE = FREEZE & scoreboard_ready then
        scoreboard_busy := false;
      end;
      -- Sequence numbers count from the oldest quad, so that the model has
      -- one state for each rotation of them.
      if stage[3].valid then
        assert stage[3].sequence = 0 "order: quads leave early depth out of order";
        for index := 0 to 2 do
          if stage[index].valid then
            stage[index].sequence := stage[index].sequence - 1;
          end;
        end;
        next_in := next_in - 1;
        if STALL_MODE = FREEZE & stage[3].survivors != 0 then
          scoreboard_busy := true;
        end;
      end;

      -- D2 COMPARE
      next[3] := stage[2];
      if stage[2].valid then
        loop_forward := VARIANT != NO_LOOP_BYPASS & VARIANT != NO_FORWARDING
                        & holds(3, stage[2].position);
        if loop_forward then
          old := stage[3].merged;
        else
          old := stage[2].old_depth;
        end;
        next[3].survivors := 0;
        for row : row_t do
          assert !isundefined(old[row]) "data: compare without an old depth";
          assert old[row] = reference[stage[2].position][row] "data: compare does not see the newest depth";
          next[3].merged[row] := old[row];
          if bit(stage[2].covered, row) & passes(DEPTH_FUNCTION, stage[2].depth[row], old[row]) then
            next[3].survivors := next[3].survivors + (1 << row);
            next[3].merged[row] := stage[2].depth[row];
            reference[stage[2].position][row] := stage[2].depth[row];
          end;
        end;
        if VARIANT = UNMERGED_FORWARD then
          for row : row_t do
            if bit(stage[2].covered, row) then
              next[3].merged[row] := stage[2].depth[row];
            end;
          end;
        end;
        undefine next[3].covered;
        undefine next[3].depth;
        undefine next[3].old_depth;
      end;

      -- D1 TO D2
      -- A word that a quad still ahead will replace is dropped, since it is never used.
      next[2] := stage[1];
      if stage[1].valid & VARIANT != NO_FORWARDING then
        if holds(3, stage[1].position)
           & !(VARIANT = OLDER_FORWARD & !isundefined(stage[1].old_depth[0])) then
          next[2].old_depth := stage[3].merged;
        end;
        if VARIANT != NO_LOOP_BYPASS & holds(2, stage[1].position) then
          undefine next[2].old_depth;
        end;
      end;

      -- D0 TO D1
      next[1] := stage[0];
      if stage[0].valid then
        if reads then
          next[1].old_depth := stored[stage[0].position];
        end;
        if VARIANT != NO_FORWARDING then
          if holds(3, stage[0].position) then
            next[1].old_depth := stage[3].merged;
          end;
          if VARIANT != OLDER_FORWARD & (holds(1, stage[0].position) | holds(2, stage[0].position)) then
            undefine next[1].old_depth;
          end;
        end;
      end;

      -- BANK WRITE
      if writes then
        for row : row_t do
          if bit(stage[3].survivors, row) then
            stored[stage[3].position][row] := stage[3].merged[row];
          end;
        end;
      end;

      -- NEW QUAD INTO D0
      for index : stage_t do
        clear_stage(index);
      end;
      for index := 1 to 3 do
        if next[index].valid then
          stage[index] := next[index];
        end;
      end;
      if offer then
        stage[0].valid := true;
        stage[0].position := position;
        stage[0].covered := covered;
        if bit(covered, 0) then
          stage[0].depth[0] := upper;
        end;
        if bit(covered, 1) then
          stage[0].depth[1] := lower;
        end;
        stage[0].sequence := next_in;
        next_in := next_in + 1;
      end;
    end;
  end;
end;

-- PROPERTIES

-- Checked for the design only, so that each variant reports the check it
-- was written for.
invariant "data: an idle position holds the newest depth"
  VARIANT != 0 |
  forall position : position_t do
    held_from(1, position) | stored[position] = reference[position]
  end;

liveness "the pipeline can drain"
  occupied() = 0;
