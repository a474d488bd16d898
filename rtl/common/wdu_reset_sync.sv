// Reset synchronizer on two asynchronously cleared kit flip-flops
module wdu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic first_qn;
  logic second_qn;

  // The kit flop only has an inverted output, so the first stage is cleared
  // and the second one preset. Both outputs are then low during reset.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .QN(first_qn),
    .D(1'b1),
    .RESETN(rst_n),
    .SETN(1'b1),
    .CLK(clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .QN(second_qn),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(rst_n),
    .CLK(clk)
  );

  // Scan test drives the reset straight from the pin
  assign rst_sync_n = test_mode ? rst_n : second_qn;

endmodule
