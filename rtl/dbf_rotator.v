// Complex rotation of one lane, rounded half up and saturated to 12 bits.
// The sample is registered with its cosine and sine (E5), the four products
// are registered at E6 and the two sums at E7. Rounding and saturation are
// combinational and feed the east output register, which is E8.
module dbf_rotator (
    input  wire        clk,
    input  wire [23:0] sample,
    input  wire [11:0] cosine,
    input  wire [11:0] sine,
    output wire [23:0] rotated
);

    // E5 input
    reg signed [11:0] in_phase;
    reg signed [11:0] quadrature;

    always @(posedge clk) begin
        in_phase <= sample[11:0];
        quadrature <= sample[23:12];
    end

    // E6 products
    wire signed [11:0] cosine_signed = cosine;
    wire signed [11:0] sine_signed = sine;

    reg signed [23:0] product_ic;
    reg signed [23:0] product_qs;
    reg signed [23:0] product_is;
    reg signed [23:0] product_qc;

    always @(posedge clk) begin
        product_ic <= in_phase * cosine_signed;
        product_qs <= quadrature * sine_signed;
        product_is <= in_phase * sine_signed;
        product_qc <= quadrature * cosine_signed;
    end

    // E7 sums
    reg signed [24:0] sum_real;
    reg signed [24:0] sum_imag;

    always @(posedge clk) begin
        sum_real <= {product_ic[23], product_ic} - {product_qs[23], product_qs};
        sum_imag <= {product_is[23], product_is} + {product_qc[23], product_qc};
    end

    // round half up and saturate
    wire signed [24:0] biased_real = sum_real + 25'sd1024;
    wire signed [24:0] biased_imag = sum_imag + 25'sd1024;
    wire signed [13:0] rounded_real = biased_real[24:11];
    wire signed [13:0] rounded_imag = biased_imag[24:11];

    wire real_high = !rounded_real[13] && (rounded_real[12:11] != 2'b00);
    wire real_low = rounded_real[13] && (rounded_real[12:11] != 2'b11);
    wire imag_high = !rounded_imag[13] && (rounded_imag[12:11] != 2'b00);
    wire imag_low = rounded_imag[13] && (rounded_imag[12:11] != 2'b11);

    wire [11:0] saturated_real = real_high ? 12'h7ff : real_low ? 12'h800 : rounded_real[11:0];
    wire [11:0] saturated_imag = imag_high ? 12'h7ff : imag_low ? 12'h800 : rounded_imag[11:0];

    assign rotated = {saturated_imag, saturated_real};

endmodule
