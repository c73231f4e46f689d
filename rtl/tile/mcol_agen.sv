module mcol_agen #(
  parameter int BANK_DEPTH = mcol_pkg::BANK_DEPTH
) (
  input  logic        clk,
  input  logic        tile_clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stall_in,

  input  logic        ctx_pending,
  input  logic        load_word0,
  input  logic        load_word1,
  input  logic [63:0] ctx_data,
  input  logic        start,

  input  logic        store_valid,
  input  logic [15:0] store_data,

  output logic        issue_valid,
  output logic        issue_write,
  output logic [15:0] issue_addr,
  output logic [15:0] issue_wdata,
  output logic        issue_in_range,

  output logic        running,
  output logic        shadow_free,
  output logic        range_event,
  output logic        drop_event,
  output logic        wait_event
);

  logic        gen_clk;

  logic [15:0] shadow_base;
  logic [15:0] shadow_stride0;
  logic [15:0] shadow_stride1;
  logic [15:0] shadow_stride2;
  logic [15:0] shadow_bound0;
  logic [15:0] shadow_bound1;
  logic [15:0] shadow_bound2;
  logic        shadow_store;
  logic        shadow_last;
  logic        shadow_valid;

  logic [15:0] stride0;
  logic [15:0] stride1;
  logic [15:0] stride2;
  logic [15:0] bound0;
  logic [15:0] bound1;
  logic        bound0_zero;
  logic        bound1_zero;
  logic        store_mode;
  logic        last_descriptor;
  logic        active;
  logic        waiting;

  logic [15:0] count0;
  logic [15:0] count1;
  logic [15:0] count2;
  logic        zero0;
  logic        zero1;
  logic        zero2;
  logic [15:0] address;
  logic [15:0] inner_base;
  logic [15:0] outer_base;
  logic [15:0] inner_next;
  logic [15:0] outer_next;

  logic        take;
  logic        step;
  logic        update;
  logic        switch_select;
  logic        final_access;
  logic        finish;
  logic        switch_now;
  logic        start_now;

  assign shadow_free = !shadow_valid;

  mcol_clock_gate u_gate (
    .clk(tile_clk),
    .enable(!rst_n || ctx_pending || running),
    .test_enable(scan_en),
    .gated_clk(gen_clk)
  );

  // step control
  // Every choice is made as if unstalled and stall_in gates only the final
  // enable, which keeps the stall within two gates of the frozen registers.
  assign take = active && (!store_mode || store_valid);
  assign final_access = zero0 && zero1 && zero2;
  assign start_now = start && !running && shadow_valid;
  assign switch_select = start_now || (shadow_valid && ((take && final_access) || waiting));
  assign step = take || (waiting && shadow_valid);
  assign update = start_now || (step && !stall_in);
  assign switch_now = update && switch_select;
  assign finish = update && take && final_access && !shadow_valid;

  // running duplicates active or waiting for the status port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      waiting <= 1'b0;
      running <= 1'b0;
    end else if (update) begin
      if (switch_select) begin
        active <= 1'b1;
        waiting <= 1'b0;
        running <= 1'b1;
      end else if (take && final_access) begin
        active <= 1'b0;
        waiting <= !last_descriptor;
        running <= !last_descriptor;
      end
    end
  end

  // shadow descriptor: word 0 empties it, so that a start's first descriptor written over a full
  // shadow is never promoted half written, and word 1 fills it
  always_ff @(posedge gen_clk) begin
    if (load_word0) begin
      shadow_base <= ctx_data[15:0];
      shadow_stride0 <= ctx_data[31:16];
      shadow_stride1 <= ctx_data[47:32];
      shadow_stride2 <= ctx_data[63:48];
    end
    if (load_word1) begin
      shadow_bound0 <= ctx_data[15:0];
      shadow_bound1 <= ctx_data[31:16];
      shadow_bound2 <= ctx_data[47:32];
      shadow_store <= ctx_data[mcol_pkg::CTL_STORE];
      shadow_last <= ctx_data[mcol_pkg::CTL_LAST];
    end
  end

  always_ff @(posedge gen_clk) begin
    if (!rst_n) begin
      shadow_valid <= 1'b0;
    end else if (load_word1) begin
      shadow_valid <= 1'b1;
    end else if (load_word0 || switch_now) begin
      shadow_valid <= 1'b0;
    end
  end

  // loop counters and address, frozen
  // Registered zero flags drive the wrap selects in place of 16-bit compares.
  assign inner_next = inner_base + stride1;
  assign outer_next = outer_base + stride2;

  always_ff @(posedge gen_clk) begin
    if (update) begin
      if (switch_select) begin
        stride0 <= shadow_stride0;
        stride1 <= shadow_stride1;
        stride2 <= shadow_stride2;
        bound0 <= shadow_bound0;
        bound1 <= shadow_bound1;
        bound0_zero <= shadow_bound0 == '0;
        bound1_zero <= shadow_bound1 == '0;
        store_mode <= shadow_store;
        last_descriptor <= shadow_last;
        count0 <= shadow_bound0;
        count1 <= shadow_bound1;
        count2 <= shadow_bound2;
        zero0 <= shadow_bound0 == '0;
        zero1 <= shadow_bound1 == '0;
        zero2 <= shadow_bound2 == '0;
        address <= shadow_base;
        inner_base <= shadow_base;
        outer_base <= shadow_base;
      end else if (!zero0) begin
        count0 <= count0 - 1'b1;
        zero0 <= count0 == 16'd1;
        address <= address + stride0;
      end else if (!zero1) begin
        count0 <= bound0;
        zero0 <= bound0_zero;
        count1 <= count1 - 1'b1;
        zero1 <= count1 == 16'd1;
        inner_base <= inner_next;
        address <= inner_next;
      end else begin
        count0 <= bound0;
        zero0 <= bound0_zero;
        count1 <= bound1;
        zero1 <= bound1_zero;
        count2 <= count2 - 1'b1;
        zero2 <= count2 == 16'd1;
        outer_base <= outer_next;
        inner_base <= outer_next;
        address <= outer_next;
      end
    end
  end

  // issue register, frozen
  always_ff @(posedge gen_clk) begin
    if (!stall_in) begin
      issue_write <= store_mode;
      issue_addr <= address;
      issue_wdata <= store_data;
      issue_in_range <= address[15:3] < 13'(BANK_DEPTH);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (!stall_in) begin
      issue_valid <= take;
    end
  end

  // status pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_event <= 1'b0;
      drop_event <= 1'b0;
      wait_event <= 1'b0;
    end else begin
      range_event <= issue_valid && !stall_in && !issue_in_range;
      drop_event <= store_valid && !stall_in && !(active && store_mode);
      wait_event <= finish && !shadow_valid && !last_descriptor;
    end
  end

endmodule
