`timescale 1ns/1ps

// Shader cluster of one slice: takes quads, returns shaded colors in any order.
module rast_tb_shader
  import rast_tb_pkg::*;
#(
  parameter int LINK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,
  input  longint       cycle,
  input  int           mode,
  input  int           ready_percent,
  input  int           gap_percent,           // chance of no return in a cycle
  input  int           latency_min,
  input  int           latency_max,

  input  logic         q_valid,
  output logic         q_ready,
  input  logic [39:0]  q_data,
  output logic         r_valid,
  input  logic         r_ready,
  output logic [135:0] r_data,

  output logic [2:0]   returned_pixels     // pixels of the return taken at the last edge
);

  logic [63:0] random_state;

  // OUTSTANDING QUADS
  bit pending [256];
  logic [11:0] tag_of [256];
  logic [15:0] record_of [256];
  logic [3:0] mask_of [256];
  longint due [256];
  int order [$];

  // REORDER MODE
  int burst_target;
  int idle_cycles;
  bit releasing;
  int gap_left;
  int sweep_step;

  // COUNTERS
  int errors;
  longint quads;
  longint pixels_sent;
  longint pixels_returned;
  longint returns;
  longint reordered;                    // returns that overtook an older quad
  longint held_returns;                 // cycles with a return offered and r_ready low
  longint full_bursts;                  // bursts of BURST_QUADS returns released together
  longint close_adjacent;               // quads next to one sent up to 4 cycles before
  longint reused;
  longint returned_at [256];
  logic [7:0] recent_position [4];
  longint recent_cycle [4];
  logic [31:0] signature;               // sum of quad_signature() over the quads taken

  // BINS, BY TAG
  longint first_quad [int];             // cycle of the first and last quad taken
  longint last_quad [int];
  longint first_return [int];
  longint last_return [int];

  // Cycle at which each quad was taken, by {tag, record, position}, while logging is set.
  bit logging;
  longint taken_cycle [longint];

  logic held_q;
  logic [39:0] last_q_data;

  initial begin
    errors = 0;
    quads = 0;
    pixels_sent = 0;
    pixels_returned = 0;
    returns = 0;
    reordered = 0;
    held_returns = 0;
    full_bursts = 0;
    close_adjacent = 0;
    reused = 0;
    foreach (returned_at[i])
      returned_at[i] = -100;
    signature = '0;
    logging = 1'b0;
    sweep_step = 0;
    foreach (recent_cycle[i])
      recent_cycle[i] = -100;
  end

  function automatic bit roll(input int percent);
    random_state = random_next(random_state);
    return int'(random_value(random_state) % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    random_state = random_next(random_state);
    return low + int'(random_value(random_state) % 32'(high - low + 1));
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t cycle %0d shader %0d: %s", $time, cycle, LINK, text);
  endfunction

  function automatic int outstanding();
    return order.size();
  endfunction

  function automatic void clear_bins();
    first_quad.delete();
    last_quad.delete();
    first_return.delete();
    last_return.delete();
    taken_cycle.delete();
    sweep_step = 0;
  endfunction

  function automatic longint count(input int what, input longint limit);
    longint total;
    total = 0;
    case (what)
      COUNT_REORDERED: total = reordered;
      COUNT_REUSED: total = reused;
      COUNT_QUICK_BINS:
        foreach (first_quad[tag])
          if (!first_return.exists(tag) || first_return[tag] - first_quad[tag] < limit)
            total++;
      COUNT_DRAINED_BINS:
        foreach (last_quad[tag])
          if (!first_return.exists(tag) || first_return[tag] <= last_quad[tag])
            total++;
      COUNT_PROBE_PAIRS, COUNT_PROBES_APART:
        // probes sit in quad row 14 on consecutive records and positions, limit cycles apart
        foreach (taken_cycle[key])
          if (key[7:4] == 4'hE && key[3:0] != 4'hF && taken_cycle.exists(key + 64'h101)) begin
            if (what == COUNT_PROBE_PAIRS || taken_cycle[key + 64'h101] != taken_cycle[key] + limit)
              total++;
          end
      COUNT_BINS: total = longint'(first_quad.size());
      COUNT_HELD_RETURNS: total = held_returns;
      COUNT_FULL_BURSTS: total = full_bursts;
      default: total = 0;
    endcase
    return total;
  endfunction

  // Index into order of the next return, or -1 for none this cycle.
  function automatic int choose();
    int ready_count;
    int target;
    if (order.size() == 0)
      return -1;
    case (mode)
      SHADER_ORDERED, SHADER_MINIMUM: begin
        if (cycle >= due[order[0]])
          return 0;
        return -1;
      end
      SHADER_SWEEP: begin
        foreach (order[i])
          if (cycle >= due[order[i]])
            return i;
        return -1;
      end
      SHADER_BURST: begin
        if (!releasing) begin
          if (order.size() >= BURST_QUADS || idle_cycles >= 16) begin
            releasing = 1'b1;
            if (order.size() >= BURST_QUADS)
              full_bursts++;
          end else begin
            return -1;
          end
        end
        return order.size() - 1;
      end
      SHADER_REORDER: begin
        if (!releasing) begin
          if (order.size() >= burst_target || idle_cycles >= 8) begin
            releasing = 1'b1;
            gap_left = 0;
          end else begin
            return -1;
          end
        end
        if (gap_left > 0) begin
          gap_left--;
          return -1;
        end
        gap_left = pick(0, 3);
        return order.size() - 1;
      end
      default: begin
        if (!roll(100 - gap_percent))
          return -1;
        ready_count = 0;
        foreach (order[i])
          if (cycle >= due[order[i]])
            ready_count++;
        if (ready_count == 0)
          return -1;
        target = pick(0, ready_count - 1);
        foreach (order[i])
          if (cycle >= due[order[i]]) begin
            if (target == 0)
              return i;
            target--;
          end
        return -1;
      end
    endcase
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      q_ready <= 1'b0;
      r_valid <= 1'b0;
      r_data <= '0;
      returned_pixels <= '0;
      foreach (pending[i])
        pending[i] = 1'b0;
      order.delete();
      releasing = 1'b0;
      idle_cycles = 0;
      gap_left = 0;
      burst_target = 4;
      held_q = 1'b0;
    end else begin
      logic r_busy;
      int index;

      // A quad must not even be offered while its position waits for a return.
      if (q_valid && !held_q && pending[q_data[11:4]])
        report($sformatf("quad at %02h offered while a quad at that position is outstanding", q_data[11:4]));

      // return taken
      r_busy = r_valid;
      returned_pixels <= '0;
      if (r_valid && r_ready) begin
        logic [7:0] position;
        position = r_data[7:0];
        returns++;
        if (order.size() > 0 && order[0] != int'(position))
          reordered++;
        pixels_returned += longint'(popcount4(mask_of[position]));
        returned_pixels <= 3'(popcount4(mask_of[position]));
        pending[position] = 1'b0;
        returned_at[position] = cycle;
        if (!first_return.exists(int'(tag_of[position])))
          first_return[int'(tag_of[position])] = cycle;
        last_return[int'(tag_of[position])] = cycle;
        foreach (order[i])
          if (order[i] == int'(position)) begin
            order.delete(i);
            break;
          end
        r_busy = 1'b0;
        if ((mode == SHADER_REORDER || mode == SHADER_BURST) && order.size() == 0) begin
          releasing = 1'b0;
          if (mode == SHADER_BURST)
            idle_cycles = 0;
          burst_target = pick(2, 8);
        end
      end
      if (r_valid && !r_ready)
        held_returns++;

      // quad taken
      if (live && held_q) begin
        if (!q_valid)
          report("q_valid dropped before q_ready");
        else if (q_data != last_q_data)
          report("quad changed while waiting for q_ready");
      end
      if (q_valid && q_ready) begin
        logic [7:0] position;
        position = q_data[11:4];
        quads++;
        pixels_sent += longint'(popcount4(q_data[3:0]));
        idle_cycles = 0;
        if (q_data[3:0] == 0)
          report($sformatf("quad at %02h with an empty mask", position));
        if (pending[position])
          report($sformatf("quad at %02h taken while a quad at that position is outstanding", position));
        if (cycle - returned_at[position] <= 16)
          reused++;
        signature += quad_signature(q_data[39:28], q_data[27:12], position, q_data[3:0]);
        if (!first_quad.exists(int'(q_data[39:28])))
          first_quad[int'(q_data[39:28])] = cycle;
        last_quad[int'(q_data[39:28])] = cycle;
        if (logging)
          taken_cycle[longint'({q_data[39:12], position})] = cycle;
        for (int i = 0; i < 4; i++)
          if (cycle - recent_cycle[i] <= 4) begin
            if ((recent_position[i] ^ position) == 8'h01 || (recent_position[i] ^ position) == 8'h10)
              close_adjacent++;
          end
        for (int i = 3; i > 0; i--) begin
          recent_position[i] = recent_position[i - 1];
          recent_cycle[i] = recent_cycle[i - 1];
        end
        recent_position[0] = position;
        recent_cycle[0] = cycle;
        pending[position] = 1'b1;
        tag_of[position] = q_data[39:28];
        record_of[position] = q_data[27:12];
        mask_of[position] = q_data[3:0];
        if (mode == SHADER_MINIMUM)
          due[position] = cycle;
        else if (mode == SHADER_SWEEP)
          due[position] = cycle + 64'(latency_min + sweep_step % (latency_max - latency_min + 1));
        else
          due[position] = cycle + 64'(pick(latency_min, latency_max));
        sweep_step++;
        order.push_back(int'(position));
      end else begin
        idle_cycles++;
      end
      held_q = q_valid && !q_ready;
      last_q_data = q_data;

      // next return; a return not taken stays on the link unchanged
      if (!r_busy) begin
        index = choose();
        if (index >= 0) begin
          logic [7:0] position;
          logic [135:0] data;
          position = 8'(order[index]);
          data[7:0] = position;
          // pixels outside the mask carry junk, which blend must ignore
          for (int k = 0; k < 4; k++)
            data[8 + 32 * k +: 32] = mask_of[position][k]
              ? shade(tag_of[position], record_of[position], position, 2'(k))
              : random_value(random_next(random_state ^ 64'(cycle)));
          r_valid <= 1'b1;
          r_data <= data;
        end else begin
          r_valid <= 1'b0;
        end
      end
      // A burst holds exactly BURST_QUADS quads and takes no more until it has been returned.
      if (mode == SHADER_BURST)
        q_ready <= !releasing && order.size() < BURST_QUADS;
      else
        q_ready <= roll(ready_percent);
    end
  end

endmodule
