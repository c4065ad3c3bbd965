module lockstep_compare #(
  parameter string NAME = ""
) (
  input logic [68:0] original,
  input logic [68:0] twin
);

  int compared = 0;
  int differed = 0;

  // random starts differ between the copies until every reset has acted, so comparison waits
  // until each reset pin has been low and high again
  logic [2:0] pins_low = '0;
  logic [2:0] pins_released = '0;

  // tap_data is not reset, so from a random start it is compared only while a copy offers a tap
  logic random_start;
  logic [68:0] mask;

  initial
    random_start = $test$plusargs("verilator+rand+reset+2");

  function automatic string port_names(logic [68:0] bits);
    string text;

    text = "";
    if (bits[68])
      text = {text, " ofs_ready"};
    if (bits[67])
      text = {text, " tap_valid"};
    if (bits[66:35] != '0)
      text = {text, " tap_data"};
    if (bits[34:26] != '0)
      text = {text, " tap_index"};
    if (bits[25])
      text = {text, " tap_first"};
    if (bits[24])
      text = {text, " reg_ack"};
    if (bits[23:8] != '0)
      text = {text, " reg_rdata"};
    if (bits[7:0] != '0)
      text = {text, " scan_out"};
    return text;
  endfunction

  // outputs settle in the step of the edge, so they are read 1 ps after it
  task automatic sample(string clock);
    #(0.001);
    pins_released |= pins_low & {cpi_tb.rst_reg_n, cpi_tb.rst_sys_n, cpi_tb.rst_smp_n};
    pins_low |= ~{cpi_tb.rst_reg_n, cpi_tb.rst_sys_n, cpi_tb.rst_smp_n};
    if (pins_released != 3'b111)
      return;
    compared++;
    mask = '1;
    if (random_start && !original[67] && !twin[67])
      mask[66:35] = '0;
    if (((original ^ twin) & mask) != '0) begin
      differed++;
      if (differed <= 5)
        $display("LOCKSTEP %s: %s differ 1 ps after a %s edge at %0.3f ns, original %h, twin %h",
                 NAME, port_names((original ^ twin) & mask), clock, $realtime - 0.001, original, twin);
    end
  endtask

  always @(posedge cpi_tb.clk_smp)
    sample("clk_smp");
  always @(negedge cpi_tb.clk_smp)
    sample("clk_smp");
  always @(posedge cpi_tb.clk_sys)
    sample("clk_sys");
  always @(negedge cpi_tb.clk_sys)
    sample("clk_sys");
  always @(posedge cpi_tb.clk_reg)
    sample("clk_reg");
  always @(negedge cpi_tb.clk_reg)
    sample("clk_reg");
  always @(posedge cpi_tb.clk_shift)
    sample("clk_shift");
  always @(negedge cpi_tb.clk_shift)
    sample("clk_shift");

  final
    $display("LOCKSTEP %s: %0d of %0d samples differ", NAME, differed, compared);

endmodule
