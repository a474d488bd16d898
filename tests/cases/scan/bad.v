// Scan shift case that fails: t0 has SE tied low, t1 takes its SI from chain 0,
// and the ring clock gate has SE tied low with a functional enable

module scan_fault_block (clk,
    scan_en,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input clk;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable;
 wire gated_clk;
 wire a0_qn;
 wire a0_buffered;
 wire a1_qn;
 wire b0_qn;
 wire b0_inverted;
 wire b1_qn;

 ICGx1_ASAP7_75t_R gate (.CLK(clk),
    .ENA(enable),
    .SE(scan_en),
    .GCLK(gated_clk));
 NAND2xp5_ASAP7_75t_R enable_logic (.A(b1_qn),
    .B(a0_qn),
    .Y(enable));

 SDFHx1_ASAP7_75t_L a0 (.CLK(clk),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[0]),
    .QN(a0_qn));
 BUFx2_ASAP7_75t_L a0_buffer (.A(a0_qn),
    .Y(a0_buffered));
 SDFHx1_ASAP7_75t_L a1 (.CLK(gated_clk),
    .D(b0_qn),
    .SE(scan_en),
    .SI(a0_buffered),
    .QN(a1_qn));
 DLLx1_ASAP7_75t_L a_lockup (.CLK(clk),
    .D(a1_qn),
    .Q(scan_out[0]));

 SDFHx2_ASAP7_75t_R b0 (.CLK(gated_clk),
    .D(a1_qn),
    .SE(scan_en),
    .SI(scan_in[1]),
    .QN(b0_qn));
 INVx1_ASAP7_75t_SL b0_inverter (.A(b0_qn),
    .Y(b0_inverted));
 SDFHx1_ASAP7_75t_L b1 (.CLK(clk),
    .D(data_in),
    .SE(scan_en),
    .SI(b0_inverted),
    .QN(b1_qn));
 DLLx1_ASAP7_75t_L b_lockup (.CLK(clk),
    .D(b1_qn),
    .Q(scan_out[1]));

 assign data_out = b1_qn;
endmodule

module scan_fault (core_clk,
    ring_clk,
    rst_n,
    scan_en,
    test_mode,
    data_in,
    data_out,
    scan_in,
    scan_out);
 input core_clk;
 input ring_clk;
 input rst_n;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [2:0] scan_in;
 output [2:0] scan_out;

 wire sram_bit;
 wire [62:0] sram_other;
 wire t0_qn;
 wire t1_qn;
 wire u0_data;
 wire [1:0] u0_scan;
 wire reset_stage0;
 wire reset_stage1;
 wire ring_enable;
 wire ring_gclk;
 wire ring_buffered;
 wire r0_qn;
 wire r1_qn;
 wire r2_qn;

 fakeram_256x64 sram (.clk(core_clk),
    .ce_in(data_in),
    .we_in(1'b0),
    .rd_out({sram_other,
    sram_bit}));

 SDFHx1_ASAP7_75t_L t0 (.CLK(core_clk),
    .D(sram_bit),
    .SE(1'b0),
    .SI(scan_in[0]),
    .QN(t0_qn));
 scan_fault_block u0 (.clk(core_clk),
    .scan_en(scan_en),
    .data_in(t0_qn),
    .data_out(u0_data),
    .scan_in({scan_in[1],
    t0_qn}),
    .scan_out(u0_scan));
 SDFLx1_ASAP7_75t_L t1 (.CLK(core_clk),
    .D(u0_data),
    .SE(scan_en),
    .SI(u0_scan[0]),
    .QN(t1_qn));
 scan_fault_block u1 (.clk(core_clk),
    .scan_en(scan_en),
    .data_in(u0_data),
    .data_out(data_out),
    .scan_in({t1_qn,
    u0_scan[0]}),
    .scan_out({scan_out[1],
    scan_out[0]}));

 DFFHQNx1_ASAP7_75t_L reset_sync0 (.CLK(ring_clk),
    .D(rst_n),
    .QN(reset_stage0));
 DFFHQNx1_ASAP7_75t_L reset_sync1 (.CLK(ring_clk),
    .D(reset_stage0),
    .QN(reset_stage1));
 ICGx1_ASAP7_75t_R ring_gate (.CLK(ring_clk),
    .ENA(data_in),
    .SE(1'b0),
    .GCLK(ring_gclk));
 BUFx4_ASAP7_75t_L ring_buffer (.A(ring_gclk),
    .Y(ring_buffered));
 SDFHx1_ASAP7_75t_L r0 (.CLK(ring_buffered),
    .D(data_in),
    .SE(scan_en),
    .SI(scan_in[2]),
    .QN(r0_qn));
 SDFLx1_ASAP7_75t_L r1 (.CLK(ring_buffered),
    .D(r0_qn),
    .SE(scan_en),
    .SI(r0_qn),
    .QN(r1_qn));
 SDFHx1_ASAP7_75t_L r2 (.CLK(ring_buffered),
    .D(r1_qn),
    .SE(scan_en),
    .SI(r1_qn),
    .QN(r2_qn));
 DLLx1_ASAP7_75t_L ring_lockup (.CLK(ring_buffered),
    .D(r2_qn),
    .Q(scan_out[2]));
endmodule
