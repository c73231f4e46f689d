`timescale 1ns/1ps

module mcol_axi_master
  import mcol_tb_pkg::*;
(
  input  logic        clk,
  input  logic        clk_axi_en,

  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [7:0]  axi_awaddr,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  input  logic        axi_bvalid,
  output logic        axi_bready,
  input  logic [1:0]  axi_bresp,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [7:0]  axi_araddr,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [31:0] axi_rdata,
  input  logic [1:0]  axi_rresp
);


  // chance in percent of an idle clk_axi cycle before a channel moves
  int unsigned gap_pct = 0;

  // a pending transfer gives up at its next edge
  bit abandon = 0;

  // keeps rready low, so read data waits at the row's outputs
  bit hold_rready = 0;

  // clk_axi cycles by which a write's address or data comes late
  int unsigned address_lag = 0;
  int unsigned data_lag = 0;

  // sampled at the falling edge before each rising edge of clk
  logic edge_next = 0;
  logic aw_taken = 0;
  logic w_taken = 0;
  logic b_taken = 0;
  logic ar_taken = 0;
  logic r_taken = 0;
  logic [1:0] b_resp = '0;
  logic [1:0] r_resp = '0;
  logic [31:0] r_data = '0;

  initial begin
    axi_awvalid = 0;
    axi_awaddr = '0;
    axi_wvalid = 0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1;
    axi_arvalid = 0;
    axi_araddr = '0;
    axi_rready = 1;
  end

  always @(negedge clk) begin
    edge_next = clk_axi_en;
    aw_taken = axi_awvalid && axi_awready;
    w_taken = axi_wvalid && axi_wready;
    b_taken = axi_bvalid && axi_bready;
    ar_taken = axi_arvalid && axi_arready;
    r_taken = axi_rvalid && axi_rready;
    b_resp = axi_bresp;
    r_resp = axi_rresp;
    r_data = axi_rdata;
  end

  // returns 100 ps after the next clk_axi edge, which is where the master
  // changes its outputs; the sampled flags describe that edge
  realtime edge_time = -1.0;

  task automatic next_edge();
    do @(posedge clk); while (!edge_next);
    #0.1;
    edge_time = $realtime;
  endtask

  // a transfer may start at once where the last one ended
  task automatic align();
    if ($realtime != edge_time) next_edge();
  endtask

  function automatic bit idle_cycle();
    return gap_pct != 0 && $urandom_range(99) < gap_pct;
  endfunction

  task automatic perform_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                               output logic [1:0] response, output bit completed);
    bit address_done = 0;
    bit data_done = 0;
    int unsigned address_wait = address_lag;
    int unsigned data_wait = data_lag;
    response = 2'bxx;
    completed = 0;
    align();

    // address and data in either order or together
    while (!(address_done && data_done)) begin
      if (!address_done && !axi_awvalid && address_wait != 0) address_wait--;
      else if (!address_done && !axi_awvalid && !idle_cycle()) begin
        axi_awvalid = 1;
        axi_awaddr = address;
      end
      if (!data_done && !axi_wvalid && data_wait != 0) data_wait--;
      else if (!data_done && !axi_wvalid && !idle_cycle()) begin
        axi_wvalid = 1;
        axi_wdata = data;
        axi_wstrb = strobe;
      end
      next_edge();
      if (abandon) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        return;
      end
      if (axi_awvalid && aw_taken) begin
        address_done = 1;
        axi_awvalid = 0;
      end
      if (axi_wvalid && w_taken) begin
        data_done = 1;
        axi_wvalid = 0;
      end
    end

    // response
    axi_bready = !idle_cycle();
    forever begin
      next_edge();
      if (abandon) begin
        axi_bready = 1;
        return;
      end
      if (axi_bready && b_taken) begin
        response = b_resp;
        completed = 1;
        axi_bready = 1;
        return;
      end
      axi_bready = !idle_cycle();
    end
  endtask

  task automatic perform_read(input logic [7:0] address, output logic [31:0] data, output logic [1:0] response,
                              output bit completed);
    data = 'x;
    response = 2'bxx;
    completed = 0;
    align();
    while (idle_cycle()) next_edge();
    axi_arvalid = 1;
    axi_araddr = address;
    forever begin
      next_edge();
      if (abandon) begin
        axi_arvalid = 0;
        return;
      end
      if (ar_taken) break;
    end
    axi_arvalid = 0;

    axi_rready = !hold_rready && !idle_cycle();
    forever begin
      next_edge();
      if (abandon) begin
        axi_rready = 1;
        return;
      end
      if (axi_rready && r_taken) begin
        data = r_data;
        response = r_resp;
        completed = 1;
        axi_rready = 1;
        return;
      end
      axi_rready = !hold_rready && !idle_cycle();
    end
  endtask

  // One process serves each channel and callers wait on its count of
  // finished transfers. Callers stay small, so the simulator does not copy
  // a whole transfer into every place that asks for one.
  logic [45:0] write_requests [$];
  logic [9:0] read_requests [$];
  logic [31:0] read_results [int];
  int write_tickets = 0;
  int read_tickets = 0;
  int writes_done = 0;
  int reads_done = 0;
  int abandoned = 0;

  // a transfer abandoned at a reset is not judged
  initial begin
    logic [45:0] request;
    logic [1:0] response;
    bit completed;
    forever begin
      wait (write_requests.size() != 0);
      request = write_requests[0];
      perform_write(request[43:36], request[35:4], request[3:0], response, completed);
      if (!completed) abandoned++;
      if (!abandon) report::expect_response("write to", request[43:36], request[45:44], response, completed);
      void'(write_requests.pop_front());
      writes_done++;
    end
  end

  initial begin
    logic [9:0] request;
    logic [31:0] data;
    logic [1:0] response;
    bit completed;
    forever begin
      wait (read_requests.size() != 0);
      request = read_requests[0];
      perform_read(request[7:0], data, response, completed);
      if (!completed) abandoned++;
      if (!abandon) report::expect_response("read of", request[7:0], request[9:8], response, completed);
      read_results[reads_done] = completed ? data : 'x;
      void'(read_requests.pop_front());
      reads_done++;
    end
  end

  task automatic write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobe,
                       input logic [1:0] expected_response);
    int ticket = write_tickets++;
    write_requests.push_back({expected_response, address, data, strobe});
    wait (writes_done > ticket);
  endtask

  task automatic read(input logic [7:0] address, input logic [1:0] expected_response, output logic [31:0] data);
    int ticket = read_tickets++;
    read_requests.push_back({expected_response, address});
    wait (reads_done > ticket);
    data = read_results[ticket];
    read_results.delete(ticket);
  endtask

endmodule
