`timescale 1ns/1ps

// Fabric memory for the bin feeder and the writeback gather, with AXI4 protocol checks.
module rast_tb_memory
  import rast_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         live,            // the block is out of reset and its outputs are checked
  input  longint       cycle,

  input  logic         fab_arvalid,
  output logic         fab_arready,
  input  logic [3:0]   fab_arid,
  input  logic [39:0]  fab_araddr,
  input  logic [7:0]   fab_arlen,
  input  logic [2:0]   fab_arsize,
  input  logic [1:0]   fab_arburst,
  input  logic [3:0]   fab_arcache,
  input  logic [2:0]   fab_arprot,
  output logic         fab_rvalid,
  input  logic         fab_rready,
  output logic [3:0]   fab_rid,
  output logic [255:0] fab_rdata,
  output logic [1:0]   fab_rresp,
  output logic         fab_rlast,

  input  logic         fab_awvalid,
  output logic         fab_awready,
  input  logic [3:0]   fab_awid,
  input  logic [39:0]  fab_awaddr,
  input  logic [7:0]   fab_awlen,
  input  logic [2:0]   fab_awsize,
  input  logic [1:0]   fab_awburst,
  input  logic [3:0]   fab_awcache,
  input  logic [2:0]   fab_awprot,
  input  logic         fab_wvalid,
  output logic         fab_wready,
  input  logic [511:0] fab_wdata,
  input  logic [63:0]  fab_wstrb,
  input  logic         fab_wlast,
  output logic         fab_bvalid,
  input  logic         fab_bready,
  output logic [3:0]   fab_bid,
  output logic [1:0]   fab_bresp
);

  logic [255:0] words [MEM_WORDS];

  // SETTINGS
  int ar_ready_percent;
  int r_valid_percent;
  int aw_ready_percent;
  int w_ready_percent;
  int b_valid_percent;
  int read_latency_max;
  int write_latency_max;
  int record_latency;                 // fixed latency of record reads, or 0 for the random one
  int w_stall_max;                    // wready held low for 1 to this many cycles, high for a quarter of that, or 0
  bit w_ahead;                        // wready raised without waiting for an address
  bit aw_after_w;                     // awready and wready raised only once the next burst's first beat is offered
  logic [63:0] random_state;

  // ERROR INJECTION
  int read_error_word [MAX_ERRORS];
  int read_error_count;
  int write_error_word [MAX_ERRORS];
  int write_error_count;

  // FRAME CONTEXT
  bit frame_active;
  int read_start;
  int read_words;
  int table_start;
  int table_words;
  int read_count [int];             // reads of each word in the frame
  longint read_cycle [int];         // cycle of the first read address of each word
  longint data_cycle [int];         // cycle of the first data beat of each word
  int last_table_read;
  int surface_width;
  int burst_column [logic [39:0]];  // first pixel column of each expected burst
  int burst_tile [logic [39:0]];    // surface and tile of each expected burst
  int burst_seen [logic [39:0]];
  int tile_beats_expected [int];
  int tile_beats [int];
  longint tile_first [int];
  longint tile_last [int];
  longint tile_address [int];       // cycle of the first write address of each tile pass

  // COUNTERS
  int errors;
  longint read_bursts;
  longint read_beats;
  longint write_bursts;
  longint write_beats;
  longint write_responses;
  longint error_responses;
  int open_tiles;
  longint stall_cycles;              // cycles with a write beat offered and wready low
  int tile_stalls [int];
  bit measure;
  longint overlap_cycles;            // cycles with two tile passes open
  longint overlap_beats;
  longint ahead_cycles;              // cycles with wready high and the next burst's address not taken
  longint aw_waits;                  // cycles with awvalid held and wready high
  longint beats_ahead;               // first beats taken before their burst's address
  longint aw_held_for_w;             // cycles with awvalid held and awready low for want of a first beat

  // READ STATE
  logic [39:0] read_address [$];
  int read_length [$];
  longint read_due [$];
  int read_beat;

  // WRITE STATE
  logic [39:0] write_address [$];
  int write_beat;
  logic [511:0] beat_data [$];        // beats taken ahead of their address
  logic [63:0] beat_strb [$];
  logic beat_last [$];
  int offer_beat;                     // beat of the burst on the data channel
  longint addresses_taken;
  longint bursts_started;             // bursts whose first beat has been taken
  logic [1:0] response_code [$];
  longint response_due [$];

  // LAST CYCLE, FOR STABILITY CHECKS
  logic held_ar;
  logic held_aw;
  logic held_w;
  logic [39:0] last_araddr;
  logic [7:0] last_arlen;
  logic [39:0] last_awaddr;
  logic [511:0] last_wdata;
  logic [63:0] last_wstrb;
  logic last_wlast;
  bit w_open;
  int w_turn_left;

  initial begin
    errors = 0;
    read_bursts = 0;
    read_beats = 0;
    write_bursts = 0;
    write_beats = 0;
    write_responses = 0;
    error_responses = 0;
    measure = 1'b0;
    overlap_cycles = 0;
    overlap_beats = 0;
    stall_cycles = 0;
    ahead_cycles = 0;
    aw_waits = 0;
    record_latency = 0;
    w_stall_max = 0;
    w_ahead = 1'b0;
    aw_after_w = 1'b0;
    beats_ahead = 0;
    aw_held_for_w = 0;
  end

  function automatic bit roll(input int percent);
    random_state = random_next(random_state);
    return int'(random_value(random_state) % 100) < percent;
  endfunction

  function automatic int pick(input int limit);
    random_state = random_next(random_state);
    return int'(random_value(random_state) % 32'(limit + 1));
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors <= 40)
      $display("ERROR %0t cycle %0d memory: %s", $time, cycle, text);
  endfunction

  function automatic bit in_list(input int word, input bit write_list);
    if (write_list) begin
      for (int i = 0; i < write_error_count; i++)
        if (write_error_word[i] == word)
          return 1'b1;
    end else begin
      for (int i = 0; i < read_error_count; i++)
        if (read_error_word[i] == word)
          return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int word_of(input logic [39:0] address);
    logic [39:0] offset;
    offset = address - MEM_BASE;
    if (address < MEM_BASE || offset >= 40'(MEM_WORDS) * 40'd32)
      return -1;
    return int'(offset >> 5);
  endfunction

  // FRAME SET-UP FROM THE TOP
  function automatic void clear_frame();
    frame_active = 1'b0;
    burst_column.delete();
    burst_tile.delete();
    burst_seen.delete();
    tile_beats_expected.delete();
    tile_beats.delete();
    tile_first.delete();
    tile_last.delete();
    tile_address.delete();
    tile_stalls.delete();
    read_count.delete();
    read_cycle.delete();
    data_cycle.delete();
    last_table_read = -1;
    open_tiles = 0;
  endfunction

  function automatic void expect_burst(input logic [39:0] address, input int column, input int tile);
    burst_column[address] = column;
    burst_tile[address] = tile;
    burst_seen[address] = 0;
    if (tile_beats_expected.exists(tile))
      tile_beats_expected[tile] += 2;
    else
      tile_beats_expected[tile] = 2;
  endfunction

  function automatic int missing_bursts();
    int missing;
    missing = 0;
    foreach (burst_seen[address])
      if (burst_seen[address] != 1) begin
        missing++;
        if (missing <= 4)
          report($sformatf("burst at %h written %0d times in the frame", address, burst_seen[address]));
      end
    return missing;
  endfunction

  function automatic logic [63:0] expected_strobe(input logic [39:0] address, input int beat);
    logic [63:0] strobe;
    int column;
    column = burst_column.exists(address) ? burst_column[address] : 0;
    for (int pixel = 0; pixel < 16; pixel++)
      strobe[4 * pixel +: 4] = {4{column + 16 * beat + pixel < surface_width}};
    return strobe;
  endfunction

  // READ CHANNELS
  always @(posedge clk) begin
    if (!rst_n) begin
      fab_arready <= 1'b0;
      fab_rvalid <= 1'b0;
      fab_rid <= '0;
      fab_rdata <= '0;
      fab_rresp <= '0;
      fab_rlast <= 1'b0;
      read_address.delete();
      read_length.delete();
      read_due.delete();
      read_beat = 0;
      held_ar = 1'b0;
    end else begin
      logic rvalid_next;

      // address checks
      if (live && held_ar) begin
        if (!fab_arvalid)
          report("arvalid dropped before arready");
        else if (fab_araddr != last_araddr || fab_arlen != last_arlen)
          report("read address changed while waiting for arready");
      end
      if (fab_arvalid && !frame_active)
        report($sformatf("read of %h outside a frame", fab_araddr));
      if (fab_arvalid && fab_arready) begin
        int first;
        first = word_of(fab_araddr);
        read_bursts++;
        if (fab_arid != 0 || fab_arsize != 3'd5 || fab_arburst != 2'd1 || fab_arcache != 4'b0011
            || fab_arprot != 0)
          report($sformatf("read attributes id %0d size %0d burst %0d cache %b prot %0d", fab_arid,
                           fab_arsize, fab_arburst, fab_arcache, fab_arprot));
        if (fab_arlen > 8'd15)
          report($sformatf("read burst of %0d beats", fab_arlen + 1));
        if (fab_araddr[4:0] != 0)
          report($sformatf("read address %h not 32-byte aligned", fab_araddr));
        if ((fab_araddr & 40'hFFF) + (40'(fab_arlen) + 1) * 32 > 40'h1000)
          report($sformatf("read burst at %h of %0d beats crosses 4 KB", fab_araddr, fab_arlen + 1));
        if (first < read_start || first + int'(fab_arlen) >= read_start + read_words)
          report($sformatf("read burst at %h of %0d beats outside the frame's table and records",
                           fab_araddr, fab_arlen + 1));
        for (int beat = 0; beat <= int'(fab_arlen); beat++) begin
          read_count[first + beat] = read_count.exists(first + beat) ? read_count[first + beat] + 1 : 1;
          if (!read_cycle.exists(first + beat))
            read_cycle[first + beat] = cycle;
        end
        if (first >= table_start && first < table_start + table_words) begin
          if (first <= last_table_read)
            report($sformatf("descriptor read at %h after one at word %0d", fab_araddr, last_table_read));
          last_table_read = first + int'(fab_arlen);
        end
        read_address.push_back(fab_araddr);
        read_length.push_back(int'(fab_arlen) + 1);
        if (record_latency > 0 && (first < table_start || first >= table_start + table_words))
          read_due.push_back(cycle + 64'(record_latency));
        else
          read_due.push_back(cycle + 64'(pick(read_latency_max)));
      end
      held_ar = fab_arvalid && !fab_arready;
      last_araddr = fab_araddr;
      last_arlen = fab_arlen;
      if (live && !fab_rready)
        report("rready low outside reset");

      // data beats, in request order
      rvalid_next = fab_rvalid;
      if (fab_rvalid && fab_rready) begin
        if (word_of(read_address[0] + 40'(32 * read_beat)) >= 0
            && !data_cycle.exists(word_of(read_address[0] + 40'(32 * read_beat))))
          data_cycle[word_of(read_address[0] + 40'(32 * read_beat))] = cycle;
        read_beats++;
        read_beat++;
        rvalid_next = 1'b0;
        if (read_beat == read_length[0]) begin
          void'(read_address.pop_front());
          void'(read_length.pop_front());
          void'(read_due.pop_front());
          read_beat = 0;
        end
      end
      if (!rvalid_next) begin
        if (read_address.size() > 0 && cycle >= read_due[0] && roll(r_valid_percent)) begin
          logic [39:0] address;
          int word;
          address = read_address[0] + 40'(32 * read_beat);
          word = word_of(address);
          fab_rvalid <= 1'b1;
          fab_rid <= '0;
          fab_rlast <= read_beat == read_length[0] - 1;
          if (word < 0) begin
            fab_rresp <= 2'b11;
            fab_rdata <= '1;
          end else if (in_list(word, 1'b0)) begin
            // the data of an error beat is junk that must not be used
            fab_rresp <= word[0] ? 2'b11 : 2'b10;
            fab_rdata <= ~words[word] ^ {8{random_value(random_state)}};
          end else begin
            fab_rresp <= 2'b00;
            fab_rdata <= words[word];
          end
        end else begin
          fab_rvalid <= 1'b0;
        end
      end
      fab_arready <= roll(ar_ready_percent);
    end
  end

  // WRITE CHANNELS
  always @(posedge clk) begin
    if (!rst_n) begin
      fab_awready <= 1'b0;
      fab_wready <= 1'b0;
      fab_bvalid <= 1'b0;
      fab_bid <= '0;
      fab_bresp <= '0;
      write_address.delete();
      write_beat = 0;
      beat_data.delete();
      beat_strb.delete();
      beat_last.delete();
      offer_beat = 0;
      addresses_taken = 0;
      bursts_started = 0;
      response_code.delete();
      response_due.delete();
      held_aw = 1'b0;
      held_w = 1'b0;
      w_open = 1'b0;
      w_turn_left = 0;
    end else begin
      logic bvalid_next;
      bit beat;
      bit first_offered;
      bit first_seen;

      // The address of a burst is valid on the port no later than its first data beat, counted
      // burst by burst, so a beat cannot lean on an address that an earlier burst has used:
      // whenever the first beat of burst n is offered, address n is on the port or already taken.
      // Which of the two handshakes comes first is the slave's choice (AXI4, A3.3.1), and this
      // slave may take a beat ahead of its address.
      first_offered = fab_wvalid && offer_beat == 0;
      if (first_offered && bursts_started >= addresses_taken + longint'(fab_awvalid))
        report("first write beat before its address");
      if (first_offered && fab_wready && bursts_started >= addresses_taken + longint'(fab_awvalid && fab_awready))
        beats_ahead++;
      if (fab_wready && offer_beat == 0 && bursts_started >= addresses_taken)
        ahead_cycles++;
      if (fab_awvalid && !fab_awready && fab_wready)
        aw_waits++;
      if (fab_awvalid && !fab_awready
          && (bursts_started < addresses_taken || bursts_started == addresses_taken && !first_offered))
        aw_held_for_w++;

      // address
      if (live && held_aw) begin
        if (!fab_awvalid)
          report("awvalid dropped before awready");
        else if (fab_awaddr != last_awaddr)
          report("write address changed while waiting for awready");
      end
      if (fab_awvalid && !frame_active)
        report($sformatf("write to %h outside a frame", fab_awaddr));
      if (fab_awvalid && fab_awready) begin
        write_bursts++;
        if (fab_awid != 0 || fab_awlen != 8'd1 || fab_awsize != 3'd6 || fab_awburst != 2'd1
            || fab_awcache != 4'b0011 || fab_awprot != 0)
          report($sformatf("write attributes id %0d len %0d size %0d burst %0d cache %b prot %0d",
                           fab_awid, fab_awlen, fab_awsize, fab_awburst, fab_awcache, fab_awprot));
        if (!burst_seen.exists(fab_awaddr))
          report($sformatf("write burst at %h is not a row of a tile of this frame", fab_awaddr));
        else
          burst_seen[fab_awaddr]++;
        if (burst_tile.exists(fab_awaddr) && !tile_address.exists(burst_tile[fab_awaddr]))
          tile_address[burst_tile[fab_awaddr]] = cycle;
        write_address.push_back(fab_awaddr);
        addresses_taken++;
      end
      held_aw = fab_awvalid && !fab_awready;
      last_awaddr = fab_awaddr;

      // data
      if (live && held_w) begin
        if (!fab_wvalid)
          report("wvalid dropped before wready");
        else if (fab_wdata != last_wdata || fab_wstrb != last_wstrb || fab_wlast != last_wlast)
          report("write data changed while waiting for wready");
      end
      beat = fab_wvalid && fab_wready;
      if (beat) begin
        if (offer_beat == 0)
          bursts_started++;
        offer_beat = fab_wlast ? 0 : offer_beat + 1;
        beat_data.push_back(fab_wdata);
        beat_strb.push_back(fab_wstrb);
        beat_last.push_back(fab_wlast);
      end
      while (beat_data.size() > 0 && write_address.size() > 0) begin
        logic [39:0] address;
        logic [511:0] data;
        logic [63:0] strb;
        logic last;
        int word;
        int tile;
        address = write_address[0];
        data = beat_data.pop_front();
        strb = beat_strb.pop_front();
        last = beat_last.pop_front();
        word = word_of(address) + 2 * write_beat;
        write_beats++;
        if (last != (write_beat == 1))
          report($sformatf("wlast %0d on beat %0d of the burst at %h", last, write_beat, address));
        if (strb != expected_strobe(address, write_beat))
          report($sformatf("strobes %h on beat %0d of the burst at %h, expected %h", strb,
                           write_beat, address, expected_strobe(address, write_beat)));
        if (word >= 0 && !in_list(word_of(address), 1'b1)) begin
          for (int half = 0; half < 2; half++)
            for (int byte_index = 0; byte_index < 32; byte_index++)
              if (strb[32 * half + byte_index])
                words[word + half][8 * byte_index +: 8] = data[256 * half + 8 * byte_index +: 8];
        end
        if (burst_tile.exists(address)) begin
          tile = burst_tile[address];
          if (!tile_beats.exists(tile)) begin
            tile_beats[tile] = 0;
            tile_first[tile] = cycle;
            open_tiles++;
          end
          tile_beats[tile]++;
          if (tile_beats[tile] == tile_beats_expected[tile]) begin
            tile_last[tile] = cycle;
            open_tiles--;
          end
        end
        if (write_beat == 1) begin
          response_code.push_back(in_list(word_of(address), 1'b1) ? 2'b10 : 2'b00);
          response_due.push_back(cycle + 64'(pick(write_latency_max)));
          void'(write_address.pop_front());
          write_beat = 0;
        end else begin
          write_beat = 1;
        end
      end
      if (measure && open_tiles >= 2) begin
        overlap_cycles++;
        if (beat)
          overlap_beats++;
      end
      if (fab_wvalid && !fab_wready && write_address.size() > 0 && burst_tile.exists(write_address[0])) begin
        stall_cycles++;
        tile_stalls[burst_tile[write_address[0]]] = tile_stalls.exists(burst_tile[write_address[0]])
                                                     ? tile_stalls[burst_tile[write_address[0]]] + 1 : 1;
      end
      held_w = fab_wvalid && !fab_wready;
      last_wdata = fab_wdata;
      last_wstrb = fab_wstrb;
      last_wlast = fab_wlast;

      // responses
      if (live && !fab_bready)
        report("bready low outside reset");
      bvalid_next = fab_bvalid;
      if (fab_bvalid && fab_bready) begin
        write_responses++;
        if (fab_bresp != 0)
          error_responses++;
        bvalid_next = 1'b0;
      end
      if (!bvalid_next) begin
        if (response_code.size() > 0 && cycle >= response_due[0] && roll(b_valid_percent)) begin
          fab_bvalid <= 1'b1;
          fab_bresp <= response_code.pop_front();
          void'(response_due.pop_front());
        end else begin
          fab_bvalid <= 1'b0;
        end
      end

      // A beat is taken only behind its address unless w_ahead is set, both of which AXI allows
      // the slave. With aw_after_w set, the slave waits for write data before either ready: both
      // rise only once the first beat of the burst whose address is next has been offered (it
      // is held on the port now) or taken, which AXI also allows.
      first_seen = bursts_started > addresses_taken
                   || first_offered && !fab_wready && bursts_started == addresses_taken;
      fab_awready <= (!aw_after_w || first_seen) && roll(aw_ready_percent);
      if (w_stall_max > 0) begin
        if (w_turn_left == 0) begin
          w_open = !w_open;
          w_turn_left = 1 + pick((w_open ? w_stall_max / 4 : w_stall_max) - 1);
        end
        w_turn_left--;
      end
      fab_wready <= (w_ahead || write_address.size() > 0 || aw_after_w && first_seen) && roll(w_ready_percent)
                    && (w_stall_max == 0 || w_open);
    end
  end

endmodule
