module mcol_fill_port #(
  parameter int BANK_DEPTH = mcol_pkg::BANK_DEPTH
) (
  input  logic        clk,
  input  logic        tile_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        fp_valid,
  input  logic        fp_write,
  input  logic [15:0] fp_addr,
  input  logic [15:0] fp_wdata,
  output logic        fp_ready,
  output logic        fp_rdata_valid,
  output logic [15:0] fp_rdata,
  output logic        fp_range,

  output logic        port_valid,
  output logic        port_write,
  output logic [15:0] port_addr,
  output logic [15:0] port_wdata,
  output logic        port_in_range,
  input  logic        port_granted,

  input  logic        response_valid,
  input  logic [15:0] response_data
);

  localparam int WIDTH = 34;

  logic             accept;
  logic             in_range;
  logic             full;
  logic [WIDTH-1:0] head;

  assign in_range = fp_addr[15:3] < 13'(BANK_DEPTH);
  assign accept = fp_valid && fp_ready;
  // closed while the tile's reset register is asserted, whatever the queue's full flag says
  assign fp_ready = !full && rst_n;

  mcol_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(mcol_pkg::QUEUE_DEPTH)
  ) u_fifo (
    .clk(clk),
    .tile_clk(tile_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .arriving(fp_valid),
    .push(accept),
    .push_data({fp_write, fp_addr, fp_wdata, in_range}),
    .pop(port_valid && port_granted),
    .head(head),
    .nonempty(port_valid),
    .nonempty_next(),
    .full(full)
  );

  assign {port_write, port_addr, port_wdata, port_in_range} = head;

  // range pulse and read response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_range <= 1'b0;
      fp_rdata_valid <= 1'b0;
    end else begin
      fp_range <= accept && !in_range;
      fp_rdata_valid <= response_valid;
    end
  end

  always_ff @(posedge tile_clk) begin
    if (response_valid) begin
      fp_rdata <= response_data;
    end
  end

endmodule
