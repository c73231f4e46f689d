module mcol_row_axi
  import mcol_row_pkg::*;
(
  input  logic                        clk_axi,
  input  logic                        row_rst_n,
  input  logic                        ports_open,
  input  logic                        scan_en,

  input  logic                        axi_awvalid,
  output logic                        axi_awready,
  input  logic [7:0]                  axi_awaddr,
  input  logic                        axi_wvalid,
  output logic                        axi_wready,
  input  logic [31:0]                 axi_wdata,
  input  logic [3:0]                  axi_wstrb,
  output logic                        axi_bvalid,
  input  logic                        axi_bready,
  output logic [1:0]                  axi_bresp,
  input  logic                        axi_arvalid,
  output logic                        axi_arready,
  input  logic [7:0]                  axi_araddr,
  output logic                        axi_rvalid,
  input  logic                        axi_rready,
  output logic [31:0]                 axi_rdata,
  output logic [1:0]                  axi_rresp,

  // registers of the clk logic
  input  logic [STATUS_BITS-1:0]      status,
  input  logic [31:0]                 range_sticky,
  input  logic [31:0]                 drop_sticky,
  input  logic [31:0]                 wait_sticky,
  input  logic [1:0]                  stream_sticky,
  input  logic [31:0]                 stall_count,
  input  logic [31:0]                 access_count,
  input  logic [31:0]                 cycle_count,

  // settings
  output logic [ROW_GENERATORS-1:0]   start_mask,
  output logic [ROW_GENERATORS*7-1:0] gen_ptr,
  output logic [15:0]                 fill_base,
  output logic [15:0]                 fill_step,
  output logic [15:0]                 fill_count,
  output logic [15:0]                 drain_base,
  output logic [15:0]                 drain_step,
  output logic [15:0]                 drain_count,

  // commands and clears, held for one clk_axi cycle
  output logic                        write_event,
  output logic [SELECTS-1:0]          write_select,
  output logic [31:0]                 write_data,
  output logic [3:0]                  write_strobe,

  // descriptor SRAM window, toggle handshakes with the sequencer
  output logic                        window_write_request,
  output logic [7:0]                  window_write_address,
  output logic [63:0]                 window_write_data,
  input  logic                        window_write_ack,
  output logic                        window_read_request,
  output logic [7:0]                  window_read_address,
  output logic                        window_read_high,
  input  logic                        window_read_ack,
  input  logic [31:0]                 window_read_data
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  logic        config_clk;

  logic        aw_full;
  logic        w_full;
  logic [5:0]  aw_index;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_wait;
  logic        aw_take;
  logic        w_take;
  logic        execute;
  logic        execute_mapped;
  logic        window_commit;
  logic        window_write_done;
  logic        aw_full_next;
  logic        w_full_next;
  logic        write_wait_next;
  logic        bvalid_next;

  logic        read_busy;
  logic        read_wait;
  logic [5:0]  ar_index;
  logic        ar_take;
  logic        read_lookup;
  logic        read_window;
  logic        window_read_done;
  logic        read_busy_next;
  logic [31:0] register_value;

  logic [7:0]  win_addr;
  logic [31:0] win_lo;
  logic [31:0] win_hi;

  // write channel
  assign aw_take = axi_awvalid && axi_awready;
  assign w_take = axi_wvalid && axi_wready;
  assign execute = aw_full && w_full && !axi_bvalid && !write_wait;
  assign execute_mapped = execute && register_mapped(aw_index);
  assign window_commit = execute && aw_index == REG_WIN_HI;
  assign window_write_done = write_wait && window_write_request == window_write_ack;

  assign aw_full_next = !execute && (aw_full || aw_take);
  assign w_full_next = !execute && (w_full || w_take);
  assign write_wait_next = window_commit || (write_wait && !window_write_done);
  assign bvalid_next = (axi_bvalid && !axi_bready)
                    || (execute && !window_commit)
                    || window_write_done;

  always_ff @(posedge clk_axi) begin
    if (!row_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_wait <= 1'b0;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= RESP_OKAY;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      write_wait <= write_wait_next;
      axi_awready <= ports_open && !aw_full_next && !bvalid_next && !write_wait_next;
      axi_wready <= ports_open && !w_full_next && !bvalid_next && !write_wait_next;
      axi_bvalid <= bvalid_next;
      if (execute) begin
        axi_bresp <= register_mapped(aw_index) ? RESP_OKAY : RESP_SLVERR;
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!row_rst_n) begin
      aw_index <= '0;
      w_data <= '0;
      w_strb <= '0;
    end else begin
      if (aw_take) begin
        aw_index <= axi_awaddr[7:2];
      end
      if (w_take) begin
        w_data <= axi_wdata;
        w_strb <= axi_wstrb;
      end
    end
  end

  // settings, clocked only for a write
  mcol_clock_gate u_config_clock_gate (
    .clk(clk_axi),
    .enable(!row_rst_n || execute),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!row_rst_n) begin
      start_mask <= '0;
      gen_ptr <= '0;
      fill_base <= '0;
      fill_step <= '0;
      fill_count <= '0;
      drain_base <= '0;
      drain_step <= '0;
      drain_count <= '0;
      win_addr <= '0;
      win_lo <= '0;
      win_hi <= '0;
    end else if (execute) begin
      case (aw_index)
        REG_START_MASK: start_mask <= merge_bytes(start_mask, w_data, w_strb);
        REG_FILL_BASE: fill_base <= 16'(merge_bytes(32'(fill_base), w_data, w_strb));
        REG_FILL_STEP: fill_step <= 16'(merge_bytes(32'(fill_step), w_data, w_strb));
        REG_FILL_COUNT: fill_count <= 16'(merge_bytes(32'(fill_count), w_data, w_strb));
        REG_DRAIN_BASE: drain_base <= 16'(merge_bytes(32'(drain_base), w_data, w_strb));
        REG_DRAIN_STEP: drain_step <= 16'(merge_bytes(32'(drain_step), w_data, w_strb));
        REG_DRAIN_COUNT: drain_count <= 16'(merge_bytes(32'(drain_count), w_data, w_strb));
        REG_WIN_ADDR: win_addr <= 8'(merge_bytes(32'(win_addr), w_data, w_strb));
        REG_WIN_LO: win_lo <= merge_bytes(win_lo, w_data, w_strb);
        REG_WIN_HI: win_hi <= merge_bytes(win_hi, w_data, w_strb);
        default: begin
        end
      endcase
      for (int tile = 0; tile < mcol_pkg::TILES; tile++) begin
        for (int gen = 0; gen < mcol_pkg::GENERATORS; gen++) begin
          if (aw_index == REG_GEN_PTR0 + 6'(tile) && w_strb[gen]) begin
            gen_ptr[7 * (4 * tile + gen) +: 7] <= w_data[8 * gen +: 7];
          end
        end
      end
    end
  end

  // write events for the clk logic
  always_ff @(posedge clk_axi) begin
    if (!row_rst_n) begin
      write_event <= 1'b0;
      write_select <= '0;
      write_data <= '0;
      write_strobe <= '0;
    end else begin
      write_event <= execute_mapped;
      if (execute) begin
        write_select[SEL_CTRL] <= aw_index == REG_CTRL;
        write_select[SEL_RANGE] <= aw_index == REG_RANGE_STICKY;
        write_select[SEL_DROP] <= aw_index == REG_DROP_STICKY;
        write_select[SEL_WAIT] <= aw_index == REG_WAIT_STICKY;
        write_select[SEL_STREAM] <= aw_index == REG_STREAM_STICKY;
        write_select[SEL_STALL_COUNT] <= aw_index == REG_STALL_COUNT;
        write_select[SEL_ACCESS_COUNT] <= aw_index == REG_ACCESS_COUNT;
        write_select[SEL_CYCLE_COUNT] <= aw_index == REG_CYCLE_COUNT;
        write_data <= w_data;
        write_strobe <= w_strb;
      end
    end
  end

  // window write: the staged word goes to the SRAM with WIN_HI
  always_ff @(posedge clk_axi) begin
    if (!row_rst_n) begin
      window_write_request <= 1'b0;
    end else if (window_commit) begin
      window_write_request <= !window_write_request;
    end
  end

  assign window_write_address = win_addr;
  assign window_write_data = {win_hi, win_lo};

  // read channel
  assign ar_take = axi_arvalid && axi_arready;
  assign read_lookup = read_busy && !axi_rvalid && !read_wait;
  assign read_window = ar_index == REG_WIN_LO || ar_index == REG_WIN_HI;
  assign window_read_done = read_wait && window_read_request == window_read_ack;
  assign read_busy_next = (read_busy || ar_take) && !(axi_rvalid && axi_rready);

  always_comb begin
    register_value = '0;
    case (ar_index)
      REG_ID: register_value = {ID_CODE, 8'(mcol_pkg::BANK_DEPTH), 8'(mcol_pkg::TILES)};
      REG_START_MASK: register_value = start_mask;
      REG_STATUS: register_value = 32'(status);
      REG_RANGE_STICKY: register_value = range_sticky;
      REG_DROP_STICKY: register_value = drop_sticky;
      REG_WAIT_STICKY: register_value = wait_sticky;
      REG_STREAM_STICKY: register_value = 32'(stream_sticky);
      REG_FILL_BASE: register_value = 32'(fill_base);
      REG_FILL_STEP: register_value = 32'(fill_step);
      REG_FILL_COUNT: register_value = 32'(fill_count);
      REG_DRAIN_BASE: register_value = 32'(drain_base);
      REG_DRAIN_STEP: register_value = 32'(drain_step);
      REG_DRAIN_COUNT: register_value = 32'(drain_count);
      REG_STALL_COUNT: register_value = stall_count;
      REG_ACCESS_COUNT: register_value = access_count;
      REG_CYCLE_COUNT: register_value = cycle_count;
      REG_WIN_ADDR: register_value = 32'(win_addr);
      default: begin
      end
    endcase
    for (int tile = 0; tile < mcol_pkg::TILES; tile++) begin
      if (ar_index == REG_GEN_PTR0 + 6'(tile)) begin
        for (int gen = 0; gen < mcol_pkg::GENERATORS; gen++) begin
          register_value[8 * gen +: 8] = {1'b0, gen_ptr[7 * (4 * tile + gen) +: 7]};
        end
      end
    end
  end

  always_ff @(posedge clk_axi) begin
    if (!row_rst_n) begin
      read_busy <= 1'b0;
      read_wait <= 1'b0;
      ar_index <= '0;
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
      axi_rdata <= '0;
      axi_rresp <= RESP_OKAY;
      window_read_request <= 1'b0;
      window_read_address <= '0;
      window_read_high <= 1'b0;
    end else begin
      read_busy <= read_busy_next;
      axi_arready <= ports_open && !read_busy_next;
      if (ar_take) begin
        ar_index <= axi_araddr[7:2];
      end
      if (axi_rvalid && axi_rready) begin
        axi_rvalid <= 1'b0;
      end
      if (read_lookup && read_window) begin
        read_wait <= 1'b1;
        window_read_request <= !window_read_request;
        window_read_address <= win_addr;
        window_read_high <= ar_index == REG_WIN_HI;
      end
      if (read_lookup && !read_window) begin
        axi_rvalid <= 1'b1;
        axi_rdata <= register_value;
        axi_rresp <= register_mapped(ar_index) ? RESP_OKAY : RESP_SLVERR;
      end
      if (window_read_done) begin
        read_wait <= 1'b0;
        axi_rvalid <= 1'b1;
        axi_rdata <= window_read_data;
        axi_rresp <= RESP_OKAY;
      end
    end
  end

endmodule
