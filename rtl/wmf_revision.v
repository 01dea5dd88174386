// Release and metal revision, one pair of kit tie cells a bit.
module wmf_revision (
  output wire [15:0] revision
);

  localparam [7:0] BASE_RELEASE = 8'h22;
  localparam [7:0] METAL_REVISION = 8'h00;
  localparam [15:0] VALUE = {BASE_RELEASE, METAL_REVISION};

  // Both cells of a pair stay in the layout, and each bit's net is drawn to
  // one of them. A metal-only change moves the net to the other cell, so
  // synthesis must keep both cells and must not fold the constant.
  genvar index;
  generate
    for (index = 0; index < 16; index = index + 1) begin : gen_bit
      (* keep *) wire high;
      (* keep *) wire low;

      (* keep *) TIEHIx1_ASAP7_75t_R u_high (
        .H (high)
      );

      (* keep *) TIELOx1_ASAP7_75t_R u_low (
        .L (low)
      );

      assign revision[index] = VALUE[index] ? high : low;
    end
  endgenerate

endmodule
