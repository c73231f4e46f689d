module mcol_response_crossbar (
  input  logic [mcol_pkg::BANKS-1:0]                read_valid,
  input  logic [mcol_pkg::BANKS-1:0][2:0]           read_port,
  input  logic [mcol_pkg::BANKS-1:0]                read_tag,
  input  logic [mcol_pkg::BANKS-1:0][15:0]          read_data,

  output logic [mcol_pkg::GENERATORS-1:0][1:0]      slot_write,
  output logic [mcol_pkg::GENERATORS-1:0][15:0]     slot_data,
  output logic                                      fill_valid,
  output logic [15:0]                               fill_data
);

  localparam int BANKS = mcol_pkg::BANKS;
  localparam int GENERATORS = mcol_pkg::GENERATORS;

  // A port has at most one read arriving per cycle, and the or acts as a
  // select.
  always_comb begin
    fill_valid = 1'b0;
    fill_data = '0;
    for (int port = 0; port < GENERATORS; port++) begin
      slot_write[port] = '0;
      slot_data[port] = '0;
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < GENERATORS; port++) begin
        if (read_valid[bank] && (read_port[bank] == 3'(port))) begin
          slot_write[port][read_tag[bank]] = 1'b1;
          slot_data[port] |= read_data[bank];
        end
      end
      if (read_valid[bank] && (read_port[bank] == 3'(mcol_pkg::FILL_PORT))) begin
        fill_valid = 1'b1;
        fill_data |= read_data[bank];
      end
    end
  end

endmodule
