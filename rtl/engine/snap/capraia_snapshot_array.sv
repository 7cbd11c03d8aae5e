// Snapshot units and read tree

module capraia_snapshot_array #(
  parameter int READ_LATENCY = 6
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic [1:0]        write_enable,
  input  logic [1:0][3:0]   write_slot,
  input  logic [1:0][12:0]  write_address,
  input  logic [1:0][13:0]  write_re,
  input  logic [1:0][13:0]  write_im,
  input  logic [27:0][3:0]  gain,
  output logic [27:0]       requant_overflow,
  output logic [27:0][13:0] clip_count,
  input  logic              read_enable,
  input  logic [4:0]        read_slot,
  input  logic [12:0]       read_address,
  output logic [7:0]        read_data
);

  localparam int SLOTS_PER_BAND = capraia_pkg::SLOTS_PER_BAND;
  localparam int SLOTS = capraia_pkg::SLOTS;
  localparam int GROUPS = 4;
  localparam int GROUP_SIZE = SLOTS / GROUPS;
  localparam int TREE_LATENCY = 6;

  if (READ_LATENCY < TREE_LATENCY) begin : g_latency_check
    $error("capraia_snapshot_array: READ_LATENCY must be at least %0d", TREE_LATENCY);
  end

  // Requantize each band's write bus with the gain of the written slot
  logic [1:0]        band_write;
  logic [1:0][3:0]   band_slot;
  logic [1:0][12:0]  band_address;
  logic [1:0][7:0]   band_data;
  logic [SLOTS-1:0]  clipped_slots;

  for (genvar b = 0; b < 2; b++) begin : g_band
    logic              held_write;
    logic [3:0]        held_slot;
    logic [12:0]       held_address;
    logic [3:0]        slot_gain;
    logic signed [3:0] q_re;
    logic signed [3:0] q_im;
    logic              clipped_re;
    logic              clipped_im;

    // Select the written slot's gain
    always_comb begin
      slot_gain = gain[SLOTS_PER_BAND * b];
      for (int k = 1; k < SLOTS_PER_BAND; k++)
        if (write_slot[b] == 4'(k))
          slot_gain = gain[SLOTS_PER_BAND * b + k];
    end

    // Hold the write while the requantizers shift by the slot's gain
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        held_write <= 1'b0;
      else
        held_write <= write_enable[b] && write_slot[b] < 4'(SLOTS_PER_BAND);
    end

    always_ff @(posedge clk) begin
      held_slot    <= write_slot[b];
      held_address <= write_address[b];
    end

    capraia_requantizer u_requant_re (
      .clk    (clk),
      .value  (write_re[b]),
      .gain   (slot_gain),
      .result (q_re),
      .clipped(clipped_re)
    );

    capraia_requantizer u_requant_im (
      .clk    (clk),
      .value  (write_im[b]),
      .gain   (slot_gain),
      .result (q_im),
      .clipped(clipped_im)
    );

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        band_write[b] <= 1'b0;
        clipped_slots[SLOTS_PER_BAND * b +: SLOTS_PER_BAND] <= '0;
      end else begin
        band_write[b] <= held_write;
        for (int k = 0; k < SLOTS_PER_BAND; k++)
          clipped_slots[SLOTS_PER_BAND * b + k] <= held_write && held_slot == 4'(k) &&
                                                   (clipped_re || clipped_im);
      end
    end

    // Count clipped parts per slot, restarting at the slot's snapshot sample 0,
    // which is the first write of every capture. The clip bits and the write
    // are registered once more first, so the requantizer's rounding and
    // saturation and the counter's adder fall in separate cycles; the count
    // trails the write by one cycle, long before the capture reports done.
    logic       count_write;
    logic [3:0] count_slot;
    logic       count_restart;
    logic [1:0] count_parts;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        count_write <= 1'b0;
      else
        count_write <= held_write;
    end

    always_ff @(posedge clk) begin
      count_slot    <= held_slot;
      count_restart <= held_address == '0;
      count_parts   <= 2'(clipped_re) + 2'(clipped_im);
    end

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        clip_count[SLOTS_PER_BAND * b +: SLOTS_PER_BAND] <= '0;
      else
        for (int k = 0; k < SLOTS_PER_BAND; k++)
          if (count_write && count_slot == 4'(k))
            clip_count[SLOTS_PER_BAND * b + k] <= (count_restart ? 14'd0 : clip_count[SLOTS_PER_BAND * b + k])
                                                  + 14'(count_parts);
    end

    always_ff @(posedge clk) begin
      band_slot[b]    <= held_slot;
      band_address[b] <= held_address;
      band_data[b]    <= {q_re, q_im};
    end
  end

  assign requant_overflow = clipped_slots;

  // Broadcast the read request, one register copy per group of units. Only
  // the addressed group loads it, so the copies stay apart in synthesis.
  logic [GROUPS-1:0]       group_read;
  logic [GROUPS-1:0][4:0]  group_slot;
  logic [GROUPS-1:0][12:0] group_address;
  logic [GROUPS-1:0]       group_select;

  always_comb begin
    for (int g = 0; g < GROUPS; g++)
      group_select[g] = read_enable && read_slot >= 5'(GROUP_SIZE * g) && read_slot < 5'(GROUP_SIZE * (g + 1));
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n)
      group_read <= '0;
    else
      group_read <= group_select;
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (group_select[g]) begin
        group_slot[g]    <= read_slot;
        group_address[g] <= read_address;
      end
    end
  end

  // Units
  logic [SLOTS-1:0][7:0] unit_data;

  for (genvar s = 0; s < SLOTS; s++) begin : g_unit
    localparam int BAND = s / SLOTS_PER_BAND;
    localparam int GROUP = s / GROUP_SIZE;

    capraia_snapshot_unit u_unit (
      .clk          (clk),
      .reset_n      (reset_n),
      .write_enable (band_write[BAND] && band_slot[BAND] == 4'(s % SLOTS_PER_BAND)),
      .write_address(band_address[BAND]),
      .write_data   (band_data[BAND]),
      .read_enable  (group_read[GROUP] && group_slot[GROUP] == 5'(s)),
      .read_address (group_address[GROUP]),
      .read_data    (unit_data[s])
    );
  end

  // Combine in two registered levels; idle units return zero
  logic [GROUPS-1:0][7:0] group_data;
  logic [7:0]             tree_data;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group_data <= '0;
      tree_data  <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic [7:0] combined;
        combined = '0;
        for (int k = 0; k < GROUP_SIZE; k++)
          combined |= unit_data[GROUP_SIZE * g + k];
        group_data[g] <= combined;
      end
      tree_data <= group_data[0] | group_data[1] | group_data[2] | group_data[3];
    end
  end

  // Pad to the requested latency
  if (READ_LATENCY == TREE_LATENCY) begin : g_direct
    assign read_data = tree_data;
  end else begin : g_delay
    logic [READ_LATENCY-TREE_LATENCY-1:0][7:0] delay;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n)
        delay <= '0;
      else begin
        delay[0] <= tree_data;
        for (int k = 1; k < READ_LATENCY - TREE_LATENCY; k++)
          delay[k] <= delay[k-1];
      end
    end

    assign read_data = delay[READ_LATENCY-TREE_LATENCY-1];
  end

endmodule
