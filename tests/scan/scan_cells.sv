// Sequential and physical cells of the kit for zero-delay netlist simulation. The flops update by
// nonblocking assignment so that a flop behind a deeper clock branch still samples its neighbour's
// old output; the kit's own models update in the active region and lose bits behind a clock tree.

`define MCOL_SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= SE ? ~SI : ~D; \
endmodule

`define MCOL_CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg open; \
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`define MCOL_EMPTY(name) \
module name; \
endmodule

`define MCOL_FLAVOUR(vt) \
`MCOL_SCAN_FLOP(SDFHx1_ASAP7_75t_``vt) \
`MCOL_SCAN_FLOP(SDFHx2_ASAP7_75t_``vt) \
`MCOL_SCAN_FLOP(SDFHx3_ASAP7_75t_``vt) \
`MCOL_SCAN_FLOP(SDFHx4_ASAP7_75t_``vt) \
`MCOL_CLOCK_GATE(ICGx1_ASAP7_75t_``vt) \
`MCOL_CLOCK_GATE(ICGx2_ASAP7_75t_``vt) \
`MCOL_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``vt) \
`MCOL_CLOCK_GATE(ICGx3_ASAP7_75t_``vt) \
`MCOL_CLOCK_GATE(ICGx4_ASAP7_75t_``vt) \
`MCOL_CLOCK_GATE(ICGx4DC_ASAP7_75t_``vt) \
`MCOL_CLOCK_GATE(ICGx5_ASAP7_75t_``vt) \
`MCOL_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``vt) \
`MCOL_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``vt) \
`MCOL_CLOCK_GATE(ICGx8DC_ASAP7_75t_``vt) \
`MCOL_EMPTY(TAPCELL_ASAP7_75t_``vt) \
`MCOL_EMPTY(FILLER_ASAP7_75t_``vt) \
`MCOL_EMPTY(FILLERxp5_ASAP7_75t_``vt) \
`MCOL_EMPTY(DECAPx1_ASAP7_75t_``vt) \
`MCOL_EMPTY(DECAPx2_ASAP7_75t_``vt) \
`MCOL_EMPTY(DECAPx4_ASAP7_75t_``vt) \
`MCOL_EMPTY(DECAPx6_ASAP7_75t_``vt) \
`MCOL_EMPTY(DECAPx10_ASAP7_75t_``vt)

`MCOL_FLAVOUR(R)
`MCOL_FLAVOUR(L)
`MCOL_FLAVOUR(SL)
