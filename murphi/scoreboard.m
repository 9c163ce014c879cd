-- CONSTANTS

const
  POSITIONS     : 2;
  MAX_IN_FLIGHT : 3;   -- quads from the scoreboard head to the blend write
  SKID_DEPTH    : 2;
  BLEND_STAGES  : 4;   -- read, bank output, compute, write
  COLORS        : 5;
  CLEAR_COLOR   : 0;

  -- 0 is the design, and the others are the broken variants for make model-variants
  VARIANT           : 0;
  CLEAR_AT_READ     : 1;
  NO_PENDING_CHECK  : 2;
  WRITEBACK_EARLY   : 3;
  BLEND_HELD_AT_END : 4;

-- TYPES

type
  position_t : 0..POSITIONS-1;
  sequence_t : 0..3;
  color_t    : 0..COLORS-1;
  mask_t     : 1..3;
  count_t    : 0..MAX_IN_FLIGHT;
  skid_t     : 0..SKID_DEPTH;
  stage_t    : 0..BLEND_STAGES-1;

  -- A return carries the position and colors only, so its sequence, mask
  -- and expected result are for checking.
  quad_t : record
    position : position_t;
    sequence : sequence_t;
    mask     : mask_t;
    expected : color_t;
  end;

  head_kind_t : enum { HEAD_EMPTY, HEAD_QUAD, HEAD_END };

  skid_buffer_t : record
    count : skid_t;
    entry : array [0..SKID_DEPTH-1] of quad_t;
  end;

  blend_stage_t : record
    valid       : boolean;
    quad        : quad_t;
    destination : color_t;
    result      : color_t;
    write_mask  : mask_t;
  end;

-- STATE

var
  head_kind    : head_kind_t;
  head         : quad_t;

  pending      : array [position_t] of boolean;
  mask_table   : array [position_t] of mask_t;

  quad_link    : skid_buffer_t;
  shader       : array [0..MAX_IN_FLIGHT-1] of quad_t;
  shader_count : count_t;
  return_link  : skid_buffer_t;
  blend        : array [stage_t] of blend_stage_t;

  color_bank   : array [position_t] of color_t;

  -- reference state, in record order
  next_sequence : array [position_t] of sequence_t;
  last_blended  : array [position_t] of sequence_t;
  reference     : array [position_t] of color_t;

-- FUNCTIONS

-- Not commutative, so a swapped or lost blend changes the result.
function blend_color(destination : color_t; source : sequence_t) : color_t;
begin
  return (2 * destination + source + 1) % COLORS;
end;

function quads_in_flight() : 0..3 * MAX_IN_FLIGHT + 2 * SKID_DEPTH + 1;
var total : 0..3 * MAX_IN_FLIGHT + 2 * SKID_DEPTH + 1;
begin
  total := quad_link.count + shader_count + return_link.count;
  for stage : stage_t do
    if blend[stage].valid then
      total := total + 1;
    end;
  end;
  if head_kind = HEAD_QUAD then
    total := total + 1;
  end;
  return total;
end;

function quads_at(position : position_t) : 0..3 * MAX_IN_FLIGHT + 2 * SKID_DEPTH;
var total : 0..3 * MAX_IN_FLIGHT + 2 * SKID_DEPTH;
begin
  total := 0;
  for index := 0 to SKID_DEPTH-1 do
    if index < quad_link.count & quad_link.entry[index].position = position then
      total := total + 1;
    end;
    if index < return_link.count & return_link.entry[index].position = position then
      total := total + 1;
    end;
  end;
  for index := 0 to MAX_IN_FLIGHT-1 do
    if index < shader_count & shader[index].position = position then
      total := total + 1;
    end;
  end;
  for stage : stage_t do
    if blend[stage].valid & blend[stage].quad.position = position then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure push(var buffer : skid_buffer_t; quad : quad_t);
begin
  buffer.entry[buffer.count] := quad;
  buffer.count := buffer.count + 1;
end;

procedure pop(var buffer : skid_buffer_t);
begin
  for index := 0 to SKID_DEPTH-2 do
    buffer.entry[index] := buffer.entry[index + 1];
  end;
  buffer.count := buffer.count - 1;
  undefine buffer.entry[buffer.count];
end;

procedure clear_stage(stage : stage_t);
begin
  blend[stage].valid := false;
  undefine blend[stage].quad;
  undefine blend[stage].destination;
  undefine blend[stage].result;
  undefine blend[stage].write_mask;
end;

procedure move_stage(stage : stage_t);
begin
  blend[stage + 1] := blend[stage];
  clear_stage(stage);
end;

-- INITIAL STATE

startstate "reset"
  head_kind := HEAD_EMPTY;
  undefine head;
  for position : position_t do
    pending[position] := false;
    undefine mask_table[position];
    color_bank[position] := CLEAR_COLOR;
    next_sequence[position] := 0;
    last_blended[position] := 3;
    reference[position] := CLEAR_COLOR;
  end;
  quad_link.count := 0;
  undefine quad_link.entry;
  return_link.count := 0;
  undefine return_link.entry;
  shader_count := 0;
  undefine shader;
  for stage : stage_t do
    clear_stage(stage);
  end;
end;

-- EARLY DEPTH OUTPUT

ruleset position : position_t; mask : mask_t do
  rule "quad reaches the scoreboard"
    head_kind = HEAD_EMPTY & quads_in_flight() < MAX_IN_FLIGHT
  ==>
  begin
    head_kind := HEAD_QUAD;
    head.position := position;
    head.sequence := next_sequence[position];
    head.mask := mask;
    reference[position] := blend_color(reference[position], next_sequence[position]);
    head.expected := reference[position];
    next_sequence[position] := (next_sequence[position] + 1) % 4;
  end;
end;

rule "end of bin reaches the scoreboard"
  head_kind = HEAD_EMPTY
==>
begin
  head_kind := HEAD_END;
end;

-- SCOREBOARD

rule "scoreboard issues a quad"
  head_kind = HEAD_QUAD
  & (!pending[head.position] | VARIANT = NO_PENDING_CHECK)
  & quad_link.count < SKID_DEPTH
==>
begin
  pending[head.position] := true;
  mask_table[head.position] := head.mask;
  push(quad_link, head);
  head_kind := HEAD_EMPTY;
  undefine head;
end;

-- The pass reads and clears both positions, so it may start only when
-- nothing of the bin is still outstanding.
rule "writeback pass"
  head_kind = HEAD_END
  & (VARIANT = WRITEBACK_EARLY | forall position : position_t do !pending[position] end)
==>
begin
  for position : position_t do
    assert color_bank[position] = reference[position] "writeback: tile differs from in-order blending";
    color_bank[position] := CLEAR_COLOR;
    reference[position] := CLEAR_COLOR;
  end;
  head_kind := HEAD_EMPTY;
end;

-- SHADER CLUSTER

rule "shader takes a quad"
  quad_link.count > 0 & shader_count < MAX_IN_FLIGHT
==>
begin
  for index := 0 to MAX_IN_FLIGHT-1 do
    if index < shader_count then
      assert shader[index].position != quad_link.entry[0].position "shader: second quad at one position";
    end;
  end;
  shader[shader_count] := quad_link.entry[0];
  shader_count := shader_count + 1;
  pop(quad_link);
end;

ruleset slot : 0..MAX_IN_FLIGHT-1 do
  rule "shader returns a quad"
    slot < shader_count & return_link.count < SKID_DEPTH
  ==>
  begin
    push(return_link, shader[slot]);
    for index := slot to MAX_IN_FLIGHT-2 do
      shader[index] := shader[index + 1];
    end;
    shader_count := shader_count - 1;
    undefine shader[shader_count];
  end;
end;

-- BLEND

rule "blend takes a return"
  return_link.count > 0 & !blend[0].valid
  & !(VARIANT = BLEND_HELD_AT_END & head_kind = HEAD_END)
==>
begin
  assert pending[return_link.entry[0].position] "blend: return for a position that is not pending";
  blend[0].valid := true;
  blend[0].quad := return_link.entry[0];
  pop(return_link);
end;

rule "blend reads the color bank"
  blend[0].valid & !blend[1].valid
  & !(VARIANT = BLEND_HELD_AT_END & head_kind = HEAD_END)
==>
begin
  blend[0].destination := color_bank[blend[0].quad.position];
  if VARIANT = CLEAR_AT_READ then
    pending[blend[0].quad.position] := false;
  end;
  move_stage(0);
end;

rule "blend registers the bank output"
  blend[1].valid & !blend[2].valid
  & !(VARIANT = BLEND_HELD_AT_END & head_kind = HEAD_END)
==>
begin
  move_stage(1);
end;

-- The return carries no mask, so the write mask comes from the scoreboard
-- entry, which stays unchanged while the position is pending.
rule "blend computes"
  blend[2].valid & !blend[3].valid
  & !(VARIANT = BLEND_HELD_AT_END & head_kind = HEAD_END)
==>
begin
  blend[2].result := blend_color(blend[2].destination, blend[2].quad.sequence);
  blend[2].write_mask := mask_table[blend[2].quad.position];
  move_stage(2);
end;

rule "blend writes the color bank"
  blend[3].valid
  & !(VARIANT = BLEND_HELD_AT_END & head_kind = HEAD_END)
==>
var position : position_t;
begin
  position := blend[3].quad.position;
  assert blend[3].quad.sequence = (last_blended[position] + 1) % 4 "order: blends at one position out of record order";
  assert blend[3].result = blend[3].quad.expected "data: blend result differs from in-order blending";
  assert blend[3].write_mask = blend[3].quad.mask "data: write mask is not the quad's own";
  color_bank[position] := blend[3].result;
  last_blended[position] := blend[3].quad.sequence;
  if VARIANT != CLEAR_AT_READ then
    assert pending[position] "scoreboard: pending clear for a position that is not pending";
    pending[position] := false;
    undefine mask_table[position];
  end;
  clear_stage(3);
end;

-- PROPERTIES

invariant "ownership: one outstanding quad per position"
  forall position : position_t do
    quads_at(position) <= 1
  end;

-- The next two are checked for the design only, so that each variant
-- reports the check it was written for.
invariant "ownership: an outstanding quad has its position pending"
  VARIANT != 0 |
  forall position : position_t do
    quads_at(position) = 0 | pending[position]
  end;

invariant "data: an idle position holds the in-order result"
  VARIANT != 0 |
  forall position : position_t do
    pending[position] | quads_at(position) > 0
    | (head_kind = HEAD_QUAD & head.position = position)
    | color_bank[position] = reference[position]
  end;

liveness "every quad can finish"
  quads_in_flight() = 0 & head_kind != HEAD_QUAD;
