// Slot channel selection by bin map

module capraia_chan_select (
  input  logic               clk,
  input  logic               clk_enable,
  input  logic               reset_n,
  input  logic               restart,
  input  logic [13:0][5:0]   bin_map,
  input  logic               in_valid,
  input  logic [5:0]         in_index,
  input  logic signed [17:0] in_re,
  input  logic signed [17:0] in_im,
  output logic               frame_ready,
  input  logic               read_enable,
  input  logic [3:0]         read_slot,
  output logic [35:0]        read_data,
  input  logic               frame_release
);

  localparam int SLOTS = 14;

  // Bin map, latched at the restart
  logic [SLOTS-1:0][5:0] bin_latched;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      bin_latched <= capraia_tables_pkg::BIN_MAP_DEFAULT;
    else if (clk_enable && restart)
      bin_latched <= bin_map;
  end

  // Whole frames are kept by position, two banks, so that any number of
  // slots can share a bin
  logic       write_bank;
  logic       read_bank;
  logic [1:0] bank_full;
  logic       frame_write;
  logic       frame_end;
  logic       frame_overrun;

  assign frame_write = clk_enable && in_valid && !restart;
  assign frame_end = frame_write && in_index == 6'd63;
  assign frame_ready = bank_full[read_bank];

  // A frame written into a bank that is still waiting to be read means the
  // slot processor fell behind, which the real-time rates never allow
  assign frame_overrun = frame_write && bank_full[write_bank];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_bank <= 1'b0;
      read_bank  <= 1'b0;
      bank_full  <= '0;
    end else if (clk_enable) begin
      if (restart) begin
        write_bank <= 1'b0;
        read_bank  <= 1'b0;
        bank_full  <= '0;
      end else begin
`ifndef SYNTHESIS
        if (frame_overrun)
          $error("capraia_chan_select: frame written over a bank not yet read");
`endif
        if (frame_release) begin
          bank_full[read_bank] <= 1'b0;
          read_bank <= !read_bank;
        end
        if (frame_end) begin
          bank_full[write_bank] <= 1'b1;
          write_bank <= !write_bank;
        end
      end
    end
  end

  // Slot i is at position bitrev(bin) of its frame
  logic [5:0] read_bin;
  logic [5:0] read_position;

  always_comb begin
    read_bin = bin_latched[0];
    for (int k = 1; k < SLOTS; k++)
      if (read_slot == 4'(k))
        read_bin = bin_latched[k];
    for (int k = 0; k < 6; k++)
      read_position[k] = read_bin[5-k];
  end

  capraia_ram_1r1w #(
    .WIDTH(36),
    .DEPTH(128)
  ) u_frames (
    .clk          (clk),
    .write_enable (frame_write),
    .write_address({write_bank, in_index}),
    .write_data   ({in_re, in_im}),
    .read_enable  (clk_enable && read_enable),
    .read_address ({read_bank, read_position}),
    .read_data    (read_data)
  );

endmodule
