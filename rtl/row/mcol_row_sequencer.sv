module mcol_row_sequencer
  import mcol_row_pkg::*;
(
  input  logic                        clk,
  input  logic                        row_rst_n,
  input  logic                        scan_en,

  // start
  input  logic                        start_command,
  input  logic [ROW_GENERATORS-1:0]   start_mask,
  input  logic [ROW_GENERATORS*7-1:0] gen_ptr,
  input  logic [ROW_GENERATORS-1:0]   shadow_free,

  // AXI window
  input  logic                        window_write_request,
  input  logic [7:0]                  window_write_address,
  input  logic [63:0]                 window_write_data,
  output logic                        window_write_ack,
  input  logic                        window_read_request,
  input  logic [7:0]                  window_read_address,
  input  logic                        window_read_high,
  output logic                        window_read_ack,
  output logic [31:0]                 window_read_data,

  // descriptor bus, address half a cycle ahead of the data half
  output logic                        bus_valid,
  output logic                        bus_all,
  output logic [2:0]                  bus_tile,
  output logic                        bus_load,
  output logic                        bus_start,
  output logic [1:0]                  bus_gen,
  output logic                        bus_word,
  output logic [63:0]                 bus_data,

  output logic                        busy,
  output logic                        start_pending
);

  // cycles from a load's issue until its shadow_free returns through the tile and both input stages
  localparam int BLANK = 8;

  logic                                  sequencer_clk;
  logic                                  chain_clk;
  logic                                  sequencer_enable;

  logic [ROW_GENERATORS-1:0]             free_q;
  logic [ROW_GENERATORS-1:0]             loadable;
  logic [ROW_GENERATORS-1:0]             chain;
  logic [ROW_GENERATORS-1:0][6:0]        pointer;
  logic [ROW_GENERATORS-1:0]             first;
  logic [ROW_GENERATORS-1:0]             inflight;
  logic [BLANK-1:0]                      blank_valid;
  logic [BLANK-1:0][4:0]                 blank_gen;

  logic [ROW_GENERATORS-1:0]             request;
  logic                                  grant_valid;
  logic [4:0]                            grant;
  logic [4:0]                            pick_gen;
  logic [4:0]                            last_gen;
  logic                                  pick_ok;

  op_t                                   op;
  op_t                                   next_op;
  op_t                                   data_op;
  logic [4:0]                            op_gen;
  logic [4:0]                            data_gen;
  logic [6:0]                            op_pointer;
  logic                                  last_axi;
  logic                                  read_issued;
  logic                                  write_issued;
  logic                                  read_high;
  logic                                  read_pending;
  logic                                  write_pending;

  logic                                  apply_pending;
  logic                                  start_waiting;
  logic [ROW_GENERATORS-1:0]             start_set;
  logic                                  start_ready;

  logic                                  sram_enable;
  logic                                  sram_write;
  logic [7:0]                            sram_address;
  logic [63:0]                           sram_rdata;

  always_ff @(posedge clk) begin
    if (!row_rst_n) begin
      free_q <= '0;
    end else begin
      free_q <= shadow_free;
    end
  end

  // refill arbitration; a start's first descriptor is loaded whether or not the shadow is free
  assign loadable = free_q | first;
  assign request = chain & loadable & ~inflight;

  mcol_row_round_robin #(
    .WIDTH(ROW_GENERATORS)
  ) u_round_robin (
    .request(request),
    .last(last_gen),
    .grant_valid(grant_valid),
    .grant(grant)
  );

  assign read_pending = window_read_request != window_read_ack && !read_issued;
  assign write_pending = window_write_request != window_write_ack && !write_issued;
  assign start_ready = start_waiting && !apply_pending && op != OP_APPLY && first == '0;

  // an AXI access goes only between descriptors, and not twice in a row while refills wait
  always_comb begin
    if (op == OP_WORD0) begin
      next_op = OP_WORD1;
    end else if (op == OP_APPLY) begin
      next_op = OP_NONE;
    end else if (apply_pending) begin
      next_op = OP_APPLY;
    end else if (start_ready) begin
      next_op = OP_START;
    end else if (write_pending && (!last_axi || !pick_ok)) begin
      next_op = OP_WRITE;
    end else if (read_pending && (!last_axi || !pick_ok)) begin
      next_op = OP_READ;
    end else if (pick_ok) begin
      next_op = OP_WORD0;
    end else begin
      next_op = OP_NONE;
    end
  end

  // sequencer state, clocked while a refill, start or window access is pending
  assign sequencer_enable = !row_rst_n
                         || start_command
                         || request != '0
                         || inflight != '0
                         || op != OP_NONE
                         || data_op != OP_NONE
                         || bus_valid
                         || start_waiting
                         || apply_pending
                         || window_read_request != window_read_ack
                         || window_write_request != window_write_ack;

  mcol_clock_gate u_sequencer_clock_gate (
    .clk(clk),
    .enable(sequencer_enable),
    .test_enable(scan_en),
    .gated_clk(sequencer_clk)
  );

  always_ff @(posedge sequencer_clk) begin
    if (!row_rst_n) begin
      pick_ok <= 1'b0;
      pick_gen <= '0;
      last_gen <= '0;
      op <= OP_NONE;
      op_gen <= '0;
      op_pointer <= '0;
      data_op <= OP_NONE;
      data_gen <= '0;
      last_axi <= 1'b0;
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_address <= '0;
    end else begin
      // a grant stays good for the next cycle unless its generator is loaded in this one
      pick_ok <= grant_valid && !(next_op == OP_WORD0 && pick_gen == grant);
      pick_gen <= grant;
      op <= next_op;
      data_op <= op;
      data_gen <= op_gen;
      sram_enable <= next_op == OP_WORD0
                  || next_op == OP_WORD1
                  || next_op == OP_READ
                  || next_op == OP_WRITE;
      sram_write <= next_op == OP_WRITE;
      case (next_op)
        OP_WORD0: begin
          op_gen <= pick_gen;
          op_pointer <= pointer[pick_gen];
          last_gen <= pick_gen;
          last_axi <= 1'b0;
          sram_address <= {pointer[pick_gen], 1'b0};
        end
        OP_WORD1: begin
          sram_address <= {op_pointer, 1'b1};
        end
        OP_READ: begin
          last_axi <= 1'b1;
          sram_address <= window_read_address;
        end
        OP_WRITE: begin
          last_axi <= 1'b1;
          sram_address <= window_write_address;
        end
        default: begin
        end
      endcase
    end
  end

  // loads in flight are kept out of arbitration until their shadow_free has come back
  always_ff @(posedge sequencer_clk) begin
    if (!row_rst_n) begin
      inflight <= '0;
      blank_valid <= '0;
      blank_gen <= '0;
    end else begin
      blank_valid <= {blank_valid[BLANK-2:0], next_op == OP_WORD0};
      blank_gen <= {blank_gen[BLANK-2:0], pick_gen};
      for (int gen = 0; gen < ROW_GENERATORS; gen++) begin
        if (next_op == OP_WORD0 && pick_gen == 5'(gen)) begin
          inflight[gen] <= 1'b1;
        end else if (blank_valid[BLANK-1] && blank_gen[BLANK-1] == 5'(gen)) begin
          inflight[gen] <= 1'b0;
        end
      end
    end
  end

  // start: pointers applied between loads, every first descriptor loaded, then one start beat
  always_ff @(posedge sequencer_clk) begin
    if (!row_rst_n) begin
      start_waiting <= 1'b0;
      apply_pending <= 1'b0;
      start_set <= '0;
      first <= '0;
    end else begin
      if (start_command && !start_waiting && op != OP_START) begin
        start_waiting <= 1'b1;
        apply_pending <= 1'b1;
        start_set <= start_mask;
      end
      if (next_op == OP_APPLY) begin
        apply_pending <= 1'b0;
      end
      if (next_op == OP_START) begin
        start_waiting <= 1'b0;
      end
      if (op == OP_APPLY) begin
        first <= start_set;
      end else if (next_op == OP_WORD0) begin
        first[pick_gen] <= 1'b0;
      end
    end
  end

  assign start_pending = start_waiting || op == OP_START;

  // chains, clocked for a start or a returning word 1
  mcol_clock_gate u_chain_clock_gate (
    .clk(clk),
    .enable(!row_rst_n || op == OP_APPLY || data_op == OP_WORD1),
    .test_enable(scan_en),
    .gated_clk(chain_clk)
  );

  // a start overrides the word 1 of an older chain that returns in the same cycle. GEN_PTR is
  // read live, because the start is applied within two clk_axi cycles of its command, before
  // the AXI block can complete another write.
  always_ff @(posedge chain_clk) begin
    if (!row_rst_n) begin
      chain <= '0;
      pointer <= '0;
    end else begin
      for (int gen = 0; gen < ROW_GENERATORS; gen++) begin
        if (op == OP_APPLY && start_set[gen]) begin
          chain[gen] <= 1'b1;
          pointer[gen] <= gen_ptr[7 * gen +: 7];
        end else if (data_op == OP_WORD1 && data_gen == 5'(gen)) begin
          chain[gen] <= !sram_rdata[mcol_pkg::CTL_LAST];
          pointer[gen] <= sram_rdata[mcol_pkg::CTL_NEXT_MSB:mcol_pkg::CTL_NEXT_LSB];
        end
      end
    end
  end

  // descriptor SRAM
  mcol_sram u_sram (
    .clk(clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(window_write_data),
    .read_data(sram_rdata)
  );

  // window handshakes
  always_ff @(posedge sequencer_clk) begin
    if (!row_rst_n) begin
      read_issued <= 1'b0;
      write_issued <= 1'b0;
      read_high <= 1'b0;
      window_read_ack <= 1'b0;
      window_write_ack <= 1'b0;
      window_read_data <= '0;
    end else begin
      if (next_op == OP_READ) begin
        read_issued <= 1'b1;
        read_high <= window_read_high;
      end
      if (next_op == OP_WRITE) begin
        write_issued <= 1'b1;
      end
      if (op == OP_WRITE) begin
        write_issued <= 1'b0;
        window_write_ack <= !window_write_ack;
      end
      if (data_op == OP_READ) begin
        read_issued <= 1'b0;
        window_read_ack <= !window_read_ack;
        window_read_data <= read_high ? sram_rdata[63:32] : sram_rdata[31:0];
      end
    end
  end

  // bus trunk: the address half registers the slot, the data half the SRAM word one cycle later
  always_ff @(posedge sequencer_clk) begin
    if (!row_rst_n) begin
      bus_valid <= 1'b0;
      bus_all <= 1'b0;
      bus_tile <= '0;
      bus_load <= 1'b0;
      bus_start <= 1'b0;
    end else begin
      bus_valid <= op == OP_WORD0 || op == OP_WORD1 || op == OP_START;
      bus_all <= op == OP_START;
      bus_tile <= op_gen[4:2];
      bus_load <= data_op == OP_WORD0 || data_op == OP_WORD1;
      bus_start <= data_op == OP_START;
    end
  end

  // bus fields, read only behind bus_valid, and the SRAM word taken only in its data cycle
  always_ff @(posedge sequencer_clk) begin
    bus_gen <= data_gen[1:0];
    bus_word <= data_op == OP_WORD1;
    if (data_op == OP_START) begin
      bus_data <= 64'(start_set);
    end else if (data_op == OP_WORD0 || data_op == OP_WORD1) begin
      bus_data <= sram_rdata;
    end
  end

  assign busy = (chain & loadable) != '0
             || inflight != '0
             || op != OP_NONE
             || data_op != OP_NONE
             || start_waiting;

endmodule
