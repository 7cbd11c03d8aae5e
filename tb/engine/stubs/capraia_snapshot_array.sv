// Snapshot array stand-in for the engine testbench

module capraia_snapshot_array #(
  parameter int READ_LATENCY = 6
) (
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic [1:0]            write_enable,
  input  logic [1:0][3:0]       write_slot,
  input  logic [1:0][12:0]      write_address,
  input  logic [1:0][13:0]      write_re,
  input  logic [1:0][13:0]      write_im,
  input  logic [27:0][3:0]      gain,
  output logic [27:0]           requant_overflow,
  output logic [27:0][13:0]     clip_count,
  input  logic                  read_enable,
  input  logic [4:0]            read_slot,
  input  logic [12:0]           read_address,
  output logic [7:0]            read_data
);

  import engine_tb_pkg::*;

  logic [7:0] memory [28][6144];
  logic [READ_LATENCY-1:0][7:0] read_pipe;
  int reads_while_writing;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      requant_overflow    <= '0;
      clip_count          <= '0;
      reads_while_writing <= 0;
    end else begin
      requant_overflow <= '0;
      for (int band = 0; band < 2; band++) begin
        if (write_enable[band]) begin
          automatic int slot = 14 * band + int'(write_slot[band]);
          automatic bit clipped_re;
          automatic bit clipped_im;
          automatic logic [3:0] re = requantize(write_re[band], int'(gain[slot]), clipped_re);
          automatic logic [3:0] im = requantize(write_im[band], int'(gain[slot]), clipped_im);
          memory[slot][write_address[band]] <= {re, im};
          if (clipped_re || clipped_im)
            requant_overflow[slot] <= 1'b1;
          clip_count[slot] <= (write_address[band] == '0 ? 14'd0 : clip_count[slot])
                              + 14'(clipped_re) + 14'(clipped_im);
        end
      end
      if (read_enable && write_enable != '0)
        reads_while_writing <= reads_while_writing + 1;
    end
  end

  always_ff @(posedge clk) begin
    read_pipe[0] <= read_enable ? memory[read_slot][read_address] : 8'hxx;
    for (int stage = 1; stage < READ_LATENCY; stage++)
      read_pipe[stage] <= read_pipe[stage - 1];
  end

  assign read_data = read_pipe[READ_LATENCY-1];

endmodule
