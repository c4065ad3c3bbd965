module seed_ready_check (
  input logic       clock,
  input logic       rst_n,
  input logic       clear,
  input logic       ready,
  input logic [7:0] stages
);

  int cleared = 0;
  int violations = 0;
  logic reset_seen = 1'b0;

  // the clear changes nothing if it only keeps zeros: both stages and the next input are 0
  always @(posedge clock) begin
    if (!rst_n)
      reset_seen = 1'b1;
    if (reset_seen && rst_n && clear) begin
      cleared++;
      assert (stages == '0 && !ready)
      else begin
        violations++;
        if (violations <= 5)
          $display("SEED READY CHECK %m: remote clear high with the synchronizer at %b and seed_ready %b at %0.3f ns",
                   stages, ready, $realtime);
      end
    end
  end

  final
    $display("SEED READY CHECK %m: %0d violations in %0d clk_sys edges with the remote clear high", violations, cleared);

endmodule

bind cpi_offset_in seed_ready_check u_seed_ready_check (
  .clock  (clk),
  .rst_n  (rst_n),
  .clear  (remote_clear),
  .ready  (seed_ready),
  .stages (u_seed_ready_sync.stage)
);
