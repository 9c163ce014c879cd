`timescale 1ns/1ps

// Register ring neighbour: sends requests and other nodes' traffic, matches responses by tag.
module rast_tb_ring
  import rast_tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        live,             // the node is out of reset and forwards every flit
  output logic        ring_in_valid,
  output logic [63:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [63:0] ring_out_data
);

  int traffic_percent;
  logic [63:0] random_state;

  logic [63:0] requests [$];
  bit answered [256];
  logic [63:0] answer [256];
  logic [7:0] next_tag;

  int errors;
  longint ring_cycle;
  longint flits;

  // A flit taken on one edge leaves the node's output register on the next, so the
  // bench sees it two edges after it was taken.
  logic sent_valid [2];                 // flits taken at the last two edges, newest first
  logic [63:0] sent_data [2];

  initial begin
    errors = 0;
    ring_cycle = 0;
    flits = 0;
    next_tag = '0;
    sent_valid[0] = 1'b0;
    sent_valid[1] = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  function automatic bit roll(input int percent);
    random_state = random_next(random_state);
    return int'(random_value(random_state) % 100) < percent;
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors <= 20)
      $display("ERROR %0t ring cycle %0d ring: %s", $time, ring_cycle, text);
  endfunction

  function automatic bit for_this_node(input logic [63:0] flit);
    return (flit[63:62] == KIND_READ || flit[63:62] == KIND_WRITE) && flit[61:56] == NODE;
  endfunction

  // Traffic between other nodes, which must pass unchanged.
  function automatic logic [63:0] other_flit();
    logic [63:0] flit;
    random_state = random_next(random_state);
    flit = {random_value(random_state), random_value(random_next(random_state))};
    if (flit[61:56] == NODE)
      flit[61:56] = NODE ^ 6'h04;
    return flit;
  endfunction

  always @(posedge ring_clk) begin
    ring_cycle++;

    // forwarding and responses, one cycle after the node took the flit
    // Other nodes' flits never name this node, so any response from it answers a request.
    if (ring_out_valid && ring_out_data[63:62] == KIND_RESPONSE && ring_out_data[61:56] == NODE) begin
      answered[ring_out_data[47:40]] = 1'b1;
      answer[ring_out_data[47:40]] = ring_out_data;
    end
    if (live) begin
      if (sent_valid[1] && !ring_out_valid) begin
        report($sformatf("flit %h not forwarded", sent_data[1]));
      end else if (!sent_valid[1] && ring_out_valid) begin
        report($sformatf("flit %h out of an empty slot", ring_out_data));
      end else if (sent_valid[1] && for_this_node(sent_data[1])) begin
        if (ring_out_data[63:62] != KIND_RESPONSE || ring_out_data[61:56] != NODE
            || ring_out_data[55:48] != sent_data[1][55:48] || ring_out_data[47:40] != sent_data[1][47:40]
            || ring_out_data[39:33] != 0)
          report($sformatf("request %h answered by %h", sent_data[1], ring_out_data));
        else if (sent_data[1][63:62] == KIND_WRITE && ring_out_data[31:0] != sent_data[1][31:0])
          report($sformatf("write %h answered with data %h", sent_data[1], ring_out_data[31:0]));
      end else if (sent_valid[1] && ring_out_data != sent_data[1]) begin
        report($sformatf("flit %h forwarded as %h", sent_data[1], ring_out_data));
      end
    end

    // next flit
    sent_valid[1] = sent_valid[0];
    sent_data[1] = sent_data[0];
    sent_valid[0] = ring_in_valid;
    sent_data[0] = ring_in_data;
    if (requests.size() > 0) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= requests.pop_front();
      flits++;
    end else if (roll(traffic_percent)) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= other_flit();
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= other_flit();
    end
  end

  // REQUESTS
  function automatic logic [7:0] post(input logic [1:0] kind, input logic [7:0] index,
                                      input logic [31:0] data);
    logic [7:0] tag;
    tag = next_tag;
    next_tag++;
    answered[tag] = 1'b0;
    requests.push_back({kind, NODE, index, tag, 7'd0, 1'b0, data});
    return tag;
  endfunction

  task automatic collect(input logic [7:0] tag, output logic [31:0] data, output logic error_bit,
                         output bit arrived);
    arrived = 1'b0;
    data = '0;
    error_bit = 1'b0;
    for (int wait_cycles = 0; wait_cycles < 64; wait_cycles++) begin
      @(posedge ring_clk);
      if (answered[tag]) begin
        arrived = 1'b1;
        data = answer[tag][31:0];
        error_bit = answer[tag][32];
        answered[tag] = 1'b0;
        return;
      end
    end
  endtask

  task automatic access(input logic [1:0] kind, input logic [7:0] index, input logic [31:0] data,
                        output logic [31:0] result, output logic error_bit);
    logic [7:0] tag;
    bit arrived;
    tag = post(kind, index, data);
    collect(tag, result, error_bit, arrived);
    if (!arrived)
      report($sformatf("no response to %s of register %02h", kind == KIND_READ ? "read" : "write",
                       index));
  endtask

  // A request that the node must drop, because it is in reset.
  task automatic access_dropped(input logic [7:0] index);
    logic [7:0] tag;
    logic [31:0] data;
    logic error_bit;
    bit arrived;
    tag = post(KIND_READ, index, 32'd0);
    collect(tag, data, error_bit, arrived);
    if (arrived)
      report($sformatf("read of register %02h answered in reset", index));
  endtask

endmodule
