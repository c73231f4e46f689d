module mcol_request_crossbar #(
  parameter int ROW_BITS = 5
) (
  input  logic                                   clk,
  input  logic                                   rst_n,

  input  logic [mcol_pkg::PORTS-1:0]             port_valid,
  input  logic [mcol_pkg::PORTS-1:0]             port_write,
  input  logic [mcol_pkg::PORTS-1:0][15:0]       port_addr,
  input  logic [mcol_pkg::PORTS-1:0][15:0]       port_wdata,
  input  logic [mcol_pkg::PORTS-1:0]             port_in_range,
  input  logic [mcol_pkg::PORTS-1:0]             port_tag,
  output logic [mcol_pkg::PORTS-1:0]             port_granted,

  output logic [mcol_pkg::BANKS-1:0]             access_valid,
  output logic [mcol_pkg::BANKS-1:0]             access_write,
  output logic [mcol_pkg::BANKS-1:0][ROW_BITS-1:0] access_row,
  output logic [mcol_pkg::BANKS-1:0]             access_in_range,
  output logic [mcol_pkg::BANKS-1:0][15:0]       access_wdata,
  output logic [mcol_pkg::BANKS-1:0][2:0]        access_port,
  output logic [mcol_pkg::BANKS-1:0]             access_tag
);

  localparam int PORTS = mcol_pkg::PORTS;
  localparam int BANKS = mcol_pkg::BANKS;
  localparam int FILL_PORT = mcol_pkg::FILL_PORT;

  logic [BANKS-1:0][PORTS-1:0] request;
  logic [BANKS-1:0][PORTS-1:0] grant;

  // bank select from the low address bits
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < PORTS; port++) begin
        request[bank][port] = port_valid[port] && (port_addr[port][2:0] == 3'(bank));
      end
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    mcol_arbiter u_arbiter (
      .clk(clk),
      .rst_n(rst_n),
      .request(request[bank][3:0]),
      .fill_request(request[bank][FILL_PORT]),
      .grant(grant[bank][3:0]),
      .fill_grant(grant[bank][FILL_PORT])
    );
  end

  // granted request to each bank, and grants back to the ports
  always_comb begin
    port_granted = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      access_valid[bank] = grant[bank] != '0;
      access_write[bank] = 1'b0;
      access_row[bank] = '0;
      access_in_range[bank] = 1'b0;
      access_wdata[bank] = '0;
      access_port[bank] = '0;
      access_tag[bank] = 1'b0;
      for (int port = 0; port < PORTS; port++) begin
        if (grant[bank][port]) begin
          access_write[bank] |= port_write[port];
          access_row[bank] |= port_addr[port][3 +: ROW_BITS];
          access_in_range[bank] |= port_in_range[port];
          access_wdata[bank] |= port_wdata[port];
          access_port[bank] |= 3'(port);
          access_tag[bank] |= port_tag[port];
        end
      end
      port_granted |= grant[bank];
    end
  end

endmodule
