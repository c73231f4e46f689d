module mcol_row_stream_slice
  import mcol_row_pkg::*;
(
  input  logic        clk,
  input  logic        row_rst_n,
  input  logic        scan_en,

  // stream port bits of this tile
  input  logic [15:0] fill_data,
  output logic [15:0] drain_data,

  // from the stream control
  input  logic        fill_take,
  input  logic [15:0] fill_address,
  input  logic        fill_open,
  input  logic        drain_token,
  input  logic        drain_start,
  input  logic [15:0] drain_base,
  input  logic [15:0] drain_step,
  input  logic        drain_load,
  input  logic        drain_open,

  // to the stream control
  output logic        fill_room,
  output logic        drain_arrive,
  output logic        drain_range,

  // tile fill port
  output logic        fp_valid,
  output logic        fp_write,
  output logic [15:0] fp_addr,
  output logic [15:0] fp_wdata,
  input  logic        fp_ready,
  input  logic        fp_rdata_valid,
  input  logic [15:0] fp_rdata
);

  localparam int FILL_BITS = $clog2(FILL_DEPTH);
  localparam int RETURN_BITS = $clog2(RETURN_DEPTH);

  logic                              slice_clk;
  logic                              slice_enable;
  logic                              drain_clk;

  logic [15:0]                       fill_word;
  logic [FILL_DEPTH-1:0][31:0]       fill_queue;
  logic [31:0]                       fill_head;
  logic [FILL_BITS-1:0]              fill_write_pointer;
  logic [FILL_BITS-1:0]              fill_read_pointer;
  logic [FILL_BITS:0]                fill_used;

  logic [RETURN_DEPTH-1:0][15:0]     return_buffer;
  logic [RETURN_BITS-1:0]            return_write_pointer;
  logic [RETURN_BITS-1:0]            return_read_pointer;
  logic [RETURN_BITS:0]              drain_owed;
  logic [15:0]                       drain_address;
  logic [15:0]                       drain_increment;

  logic                              prefer_drain;
  logic                              port_free;
  logic                              have_fill;
  logic                              have_drain;
  logic                              issue_fill;
  logic                              issue_drain;

  // clocked only while this slice has stream work
  assign slice_enable = !row_rst_n
                     || fill_open
                     || fill_take
                     || drain_token
                     || drain_start
                     || fill_used != '0
                     || drain_open
                     || drain_owed != '0
                     || fp_valid;

  mcol_clock_gate u_slice_clock_gate (
    .clk(clk),
    .enable(slice_enable),
    .test_enable(scan_en),
    .gated_clk(slice_clk)
  );

  // fill and drain take turns on the fill port when both have a word
  assign port_free = !fp_valid || fp_ready;
  assign have_fill = fill_used != '0;
  assign have_drain = drain_owed != '0 || drain_token;
  assign issue_fill = port_free && have_fill && (!have_drain || !prefer_drain);
  assign issue_drain = port_free && have_drain && (!have_fill || prefer_drain);

  always_ff @(posedge slice_clk) begin
    if (!row_rst_n) begin
      fp_valid <= 1'b0;
      prefer_drain <= 1'b0;
      drain_range <= 1'b0;
    end else begin
      if (port_free) begin
        fp_valid <= issue_fill || issue_drain;
      end
      if (issue_fill || issue_drain) begin
        prefer_drain <= issue_fill;
      end
      drain_range <= issue_drain && out_of_range(drain_address);
    end
  end

  // request fields, read only with fp_valid
  always_ff @(posedge slice_clk) begin
    if (port_free) begin
      fp_write <= issue_fill;
      fp_addr <= issue_fill ? fill_head[31:16] : drain_address;
      fp_wdata <= fill_head[15:0];
    end
  end

  // fill queue of address and word, fed from the port register one cycle after the handshake
  assign fill_head = fill_queue[fill_read_pointer];

  always_ff @(posedge slice_clk) begin
    if (!row_rst_n) begin
      fill_write_pointer <= '0;
      fill_read_pointer <= '0;
      fill_used <= '0;
    end else begin
      if (fill_take) begin
        fill_write_pointer <= fill_write_pointer + 1'b1;
      end
      if (issue_fill) begin
        fill_read_pointer <= fill_read_pointer + 1'b1;
      end
      fill_used <= fill_used + (FILL_BITS + 1)'(fill_take) - (FILL_BITS + 1)'(issue_fill);
    end
  end

  always_ff @(posedge slice_clk) begin
    fill_word <= fill_data;
    if (fill_take) begin
      fill_queue[fill_write_pointer] <= {fill_address, fill_word};
    end
  end

  assign fill_room = 32'(fill_used) + 32'(fill_take) + 32'(fill_open) <= FILL_DEPTH - 1;

  // drain reads, one for each token
  always_ff @(posedge slice_clk) begin
    if (!row_rst_n) begin
      drain_owed <= '0;
      return_write_pointer <= '0;
    end else begin
      drain_owed <= drain_owed + (RETURN_BITS + 1)'(drain_token) - (RETURN_BITS + 1)'(issue_drain);
      if (fp_rdata_valid) begin
        return_write_pointer <= return_write_pointer + 1'b1;
      end
    end
  end

  // DRAIN_STEP comes from the AXI block at the west end, so each slice adds a local copy
  always_ff @(posedge slice_clk) begin
    drain_increment <= drain_step;
    if (drain_start) begin
      drain_address <= drain_base;
    end else if (issue_drain) begin
      drain_address <= drain_address + drain_increment;
    end
    if (fp_rdata_valid) begin
      return_buffer[return_write_pointer] <= fp_rdata;
    end
  end

  // drain_ready arrives late and reaches all eight slices, so it gates the clock of the
  // output word instead of selecting each of its bits
  mcol_clock_gate u_drain_clock_gate (
    .clk(clk),
    .enable(!row_rst_n || drain_load),
    .test_enable(scan_en),
    .gated_clk(drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!row_rst_n) begin
      return_read_pointer <= '0;
    end else begin
      return_read_pointer <= return_read_pointer + 1'b1;
    end
  end

  always_ff @(posedge drain_clk) begin
    drain_data <= return_buffer[return_read_pointer];
  end

  assign drain_arrive = fp_rdata_valid;

endmodule
