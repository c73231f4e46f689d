module mcol_bank #(
  parameter int BANK_DEPTH = mcol_pkg::BANK_DEPTH,
  parameter int ROW_BITS = 5
) (
  input  logic                clk,
  input  logic                tile_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                access_valid,
  input  logic                access_write,
  input  logic [ROW_BITS-1:0] access_row,
  input  logic                access_in_range,
  input  logic [15:0]         access_wdata,
  input  logic [2:0]          access_port,
  input  logic                access_tag,

  output logic                read_valid,
  output logic [2:0]          read_port,
  output logic                read_tag,
  output logic [15:0]         read_data
);

  logic [BANK_DEPTH-1:0][15:0] words;
  logic [BANK_DEPTH-1:0]       row_clk;
  logic                        write_enable;
  logic                        read_enable;
  logic [ROW_BITS-1:0]         read_row;
  logic                        read_in_range;

  assign write_enable = access_valid && access_write && access_in_range;
  assign read_enable = access_valid && !access_write;

  // one clock gate per word row
  for (genvar row = 0; row < BANK_DEPTH; row++) begin : g_row
    mcol_clock_gate u_gate (
      .clk(tile_clk),
      .enable(!rst_n || (write_enable && (access_row == ROW_BITS'(row)))),
      .test_enable(scan_en),
      .gated_clk(row_clk[row])
    );

    logic [15:0] word;

    always_ff @(posedge row_clk[row]) begin
      if (!rst_n) begin
        word <= '0;
      end else begin
        word <= access_wdata;
      end
    end

    assign words[row] = word;
  end

  // The read register holds the row and the word is selected in the next
  // cycle. A bank that served a read takes no write at the end of that cycle,
  // which leaves the word unchanged.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= read_enable;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (read_enable) begin
      read_row <= access_row;
      read_in_range <= access_in_range;
      read_port <= access_port;
      read_tag <= access_tag;
    end
  end

  always_comb begin
    read_data = '0;
    for (int row = 0; row < BANK_DEPTH; row++) begin
      if (read_in_range && (read_row == ROW_BITS'(row))) begin
        read_data |= words[row];
      end
    end
  end

endmodule
