// Engine testbench helpers

package engine_tb_pkg;

  // Slot output that the stub band writes for capture stamp, slot and sample
  function automatic logic signed [13:0] stub_output(input logic [7:0] stamp, input int slot, input int n,
                                                      input bit imaginary);
    int value;
    value = (int'(stamp) * 37 + slot * 11 + n * 3) % 256;
    if (imaginary)
      value = value ^ 'h5A;
    value = value - 128;

    // Double the upper half of each band so only those slots saturate at the default gain
    if (!imaginary && slot % 14 >= 7)
      value = value * 2;
    return 14'(value);
  endfunction

  // Requantizer of the specification, sat(rnd(x, shift), 4)
  function automatic logic [3:0] requantize(input logic signed [13:0] x, input int shift, output bit clipped);
    longint quotient;
    longint remainder;
    longint half;
    quotient  = longint'(x) >>> shift;
    remainder = longint'(x) - (quotient <<< shift);
    half      = shift == 0 ? 0 : (longint'(1) <<< (shift - 1));
    if (shift != 0 && (remainder > half || (remainder == half && quotient[0])))
      quotient = quotient + 1;
    clipped = quotient > 7 || quotient < -8;
    if (quotient > 7)
      quotient = 7;
    if (quotient < -8)
      quotient = -8;
    return 4'(quotient);
  endfunction

  function automatic logic [7:0] stub_byte(input logic [7:0] stamp, input int slot, input int n, input int shift);
    bit clipped_re;
    bit clipped_im;
    logic [3:0] re;
    logic [3:0] im;
    re = requantize(stub_output(stamp, slot, n, 1'b0), shift, clipped_re);
    im = requantize(stub_output(stamp, slot, n, 1'b1), shift, clipped_im);
    return {re, im};
  endfunction

  function automatic bit stub_slot_clips(input logic [7:0] stamp, input int slot, input int shift);
    bit clipped_re;
    bit clipped_im;
    logic [3:0] unused;
    for (int n = 0; n < 6144; n++) begin
      unused = requantize(stub_output(stamp, slot, n, 1'b0), shift, clipped_re);
      unused = requantize(stub_output(stamp, slot, n, 1'b1), shift, clipped_im);
      if (clipped_re || clipped_im)
        return 1'b1;
    end
    return 1'b0;
  endfunction

endpackage
