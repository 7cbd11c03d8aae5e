// Write side of a sample FIFO, for the reset check tests

module reset_check_bridge #(
  parameter bit RUNNING_RESET = 1'b1
) (
  input  logic       clk_fe,
  input  logic       clk_engine,
  input  logic       reset_n,
  input  logic       band_enable,
  input  logic       sample_valid,
  output logic [3:0] write_pointer
);

  logic write_reset_n;
  logic engine_reset_n;
  logic band_running;
  logic running_seen;

  capraia_reset_sync u_write_reset (
    .clk           (clk_fe),
    .async_reset_n (reset_n),
    .reset_n       (write_reset_n)
  );

  capraia_reset_sync u_engine_reset (
    .clk           (clk_engine),
    .async_reset_n (reset_n),
    .reset_n       (engine_reset_n)
  );

  always_ff @(posedge clk_engine or negedge engine_reset_n) begin
    if (!engine_reset_n)
      band_running <= 1'b0;
    else
      band_running <= band_enable;
  end

  // Take the running level as a reset, or through two flops of the write reset
  if (RUNNING_RESET) begin : g_reset
    capraia_reset_sync u_running_sync (
      .clk           (clk_fe),
      .async_reset_n (write_reset_n & band_running),
      .reset_n       (running_seen)
    );
  end else begin : g_sync
    logic [1:0] stages;

    always_ff @(posedge clk_fe or negedge write_reset_n) begin
      if (!write_reset_n)
        stages <= '0;
      else
        stages <= {stages[0], band_running};
    end

    assign running_seen = stages[1];
  end

  always_ff @(posedge clk_fe or negedge write_reset_n) begin
    if (!write_reset_n)
      write_pointer <= '0;
    else if (sample_valid && running_seen)
      write_pointer <= write_pointer + 1'b1;
  end

endmodule
