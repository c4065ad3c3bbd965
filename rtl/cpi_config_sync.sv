module cpi_config_sync #(
  parameter int WIDTH = 1,
  parameter int HELD_WIDTH = WIDTH
) (
  // source side
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic             src_remote_clear,
  input  logic             src_send,
  input  logic [WIDTH-1:0] src_data,
  output logic             src_busy,

  // destination side
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  input  logic             dst_remote_clear,
  input  logic             dst_allow,
  output logic             dst_load,
  output logic             dst_valid,
  output logic             dst_pending,
  output logic [WIDTH-1:0] dst_data
);

  logic                  request;
  logic                  request_seen;
  logic                  acknowledge;
  logic                  acknowledge_seen;
  logic                  running;
  logic [HELD_WIDTH-1:0] held;
  logic [WIDTH-1:0]      word;
  logic                  take;

  // request toggle and held data
  always_ff @(posedge src_clk or negedge src_rst_n) begin
    if (!src_rst_n) begin
      request <= 1'b0;
      running <= 1'b0;
    end else if (src_remote_clear) begin
      request <= 1'b0;
      running <= 1'b1;
    end else begin
      running <= 1'b1;
      if (src_send && !src_busy) begin
        request <= !request;
      end
    end
  end

  // The held word changes only with the request toggle. In the source's reset
  // the destination may still see the last request, so the word stays put.
  always_ff @(posedge src_clk) begin
    if (src_send && !src_busy) begin
      held <= src_data[HELD_WIDTH-1:0];
    end
  end

  // bits above HELD_WIDTH are kept stable by the source while a transfer runs
  generate
    if (HELD_WIDTH < WIDTH) begin : g_direct
      assign word = {src_data[WIDTH-1:HELD_WIDTH], held};
    end else begin : g_held
      assign word = held;
    end
  endgenerate

  // toggles take one stage more than the remote reset, so a reset of the far side clears first
  cpi_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .clear (src_remote_clear),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  assign src_busy = (request != acknowledge_seen) || src_remote_clear || !running;

  cpi_sync #(
    .WIDTH  (1),
    .STAGES (3)
  ) u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .clear (dst_remote_clear),
    .d     (request),
    .q     (request_seen)
  );

  assign dst_pending = request_seen != acknowledge;
  assign take = dst_pending && dst_allow && !dst_remote_clear;

  // A reset of the source reaches this end only as the synchronized remote
  // clear, which comes at least one dst_clk edge before the request toggle's
  // return to 0, also when dst_clk was stopped through the source's reset.
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      acknowledge <= 1'b0;
    end else if (dst_remote_clear) begin
      acknowledge <= 1'b0;
    end else if (take) begin
      acknowledge <= request_seen;
    end
  end

  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_load <= 1'b0;
    end else if (dst_remote_clear) begin
      dst_load <= 1'b0;
    end else begin
      dst_load <= take;
    end
  end

  // a remote reset keeps the last word, so a frame in flight keeps its configuration
  always_ff @(posedge dst_clk or negedge dst_rst_n) begin
    if (!dst_rst_n) begin
      dst_valid <= 1'b0;
      dst_data <= '0;
    end else if (take) begin
      dst_valid <= 1'b1;
      dst_data <= word;
    end
  end

  // the held word is stable whenever the destination may take it
  always_ff @(posedge src_clk) begin
    if (src_send && !src_busy) begin
      assert (request_seen == acknowledge)
        else $error("held word loaded while the destination could take the last one");
    end
  end

endmodule
