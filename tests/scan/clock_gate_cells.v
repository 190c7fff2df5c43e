`timescale 1ns/1ps

// Yosys read_liberty leaves the clock gates out, since their Liberty has a
// statetable and no function. Every drive and flavour has the same pins.
`define clock_gate_cell(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input  ENA; \
  input  SE; \
  input  CLK; \
  reg    open; \
  always_latch \
    if (!CLK) \
      open = ENA | SE; \
  assign GCLK = CLK & open; \
endmodule

`clock_gate_cell(ICGx1_ASAP7_75t_L)
`clock_gate_cell(ICGx1_ASAP7_75t_R)
`clock_gate_cell(ICGx1_ASAP7_75t_SL)
`clock_gate_cell(ICGx2_ASAP7_75t_L)
`clock_gate_cell(ICGx2_ASAP7_75t_R)
`clock_gate_cell(ICGx2_ASAP7_75t_SL)
`clock_gate_cell(ICGx2p67DC_ASAP7_75t_L)
`clock_gate_cell(ICGx2p67DC_ASAP7_75t_R)
`clock_gate_cell(ICGx2p67DC_ASAP7_75t_SL)
`clock_gate_cell(ICGx3_ASAP7_75t_L)
`clock_gate_cell(ICGx3_ASAP7_75t_R)
`clock_gate_cell(ICGx3_ASAP7_75t_SL)
`clock_gate_cell(ICGx4_ASAP7_75t_L)
`clock_gate_cell(ICGx4_ASAP7_75t_R)
`clock_gate_cell(ICGx4_ASAP7_75t_SL)
`clock_gate_cell(ICGx4DC_ASAP7_75t_L)
`clock_gate_cell(ICGx4DC_ASAP7_75t_R)
`clock_gate_cell(ICGx4DC_ASAP7_75t_SL)
`clock_gate_cell(ICGx5_ASAP7_75t_L)
`clock_gate_cell(ICGx5_ASAP7_75t_R)
`clock_gate_cell(ICGx5_ASAP7_75t_SL)
`clock_gate_cell(ICGx5p33DC_ASAP7_75t_L)
`clock_gate_cell(ICGx5p33DC_ASAP7_75t_R)
`clock_gate_cell(ICGx5p33DC_ASAP7_75t_SL)
`clock_gate_cell(ICGx6p67DC_ASAP7_75t_L)
`clock_gate_cell(ICGx6p67DC_ASAP7_75t_R)
`clock_gate_cell(ICGx6p67DC_ASAP7_75t_SL)
`clock_gate_cell(ICGx8DC_ASAP7_75t_L)
`clock_gate_cell(ICGx8DC_ASAP7_75t_R)
`clock_gate_cell(ICGx8DC_ASAP7_75t_SL)

`undef clock_gate_cell
