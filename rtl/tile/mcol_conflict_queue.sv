module mcol_conflict_queue (
  input  logic        clk,
  input  logic        tile_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall_in,

  input  logic        issue_valid,
  input  logic        issue_write,
  input  logic [15:0] issue_addr,
  input  logic [15:0] issue_wdata,
  input  logic        issue_in_range,
  input  logic        issue_tag,

  output logic        port_valid,
  output logic        port_write,
  output logic [15:0] port_addr,
  output logic [15:0] port_wdata,
  output logic        port_in_range,
  output logic        port_tag,
  input  logic        port_granted,

  output logic        nonempty,
  output logic        nonempty_next
);

  localparam int WIDTH = 35;

  logic             presented;
  logic             push;
  logic             pop;
  logic [WIDTH-1:0] issue_entry;
  logic [WIDTH-1:0] head;

  // queue head ahead of the issue register
  assign presented = issue_valid && !stall_in;
  assign issue_entry = {issue_write, issue_addr, issue_wdata, issue_in_range, issue_tag};
  assign port_valid = nonempty || presented;
  assign {port_write, port_addr, port_wdata, port_in_range, port_tag} = nonempty ? head : issue_entry;

  assign push = presented && (nonempty || !port_granted);
  assign pop = nonempty && port_granted;

  mcol_fifo #(
    .WIDTH(WIDTH),
    .DEPTH(mcol_pkg::QUEUE_DEPTH)
  ) u_fifo (
    .clk(clk),
    .tile_clk(tile_clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .arriving(issue_valid),
    .push(push),
    .push_data(issue_entry),
    .pop(pop),
    .head(head),
    .nonempty(nonempty),
    .nonempty_next(nonempty_next),
    .full()
  );

endmodule
