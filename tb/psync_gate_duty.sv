module psync_gate_duty (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  longint unsigned cycles = 0;
  longint unsigned open_cycles = 0;

  always @(posedge clk) begin
    cycles <= cycles + 1;
    if (enable | test_enable) begin
      open_cycles <= open_cycles + 1;
    end
  end

  final begin
    $display("GATE_DUTY %m %0d %0d", open_cycles, cycles);
  end

endmodule

bind psync_clock_gate psync_gate_duty u_duty (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);
