// Cosine and sine of a 10-bit table phase, registered
module dbf_sincos (
    input  wire        clk,
    input  wire [9:0]  phase,
    output reg  [11:0] cosine,
    output reg  [11:0] sine
);

    wire [1:0] quadrant = phase[9:8];
    wire [8:0] index = {1'b0, phase[7:0]};
    wire [8:0] mirror_index = 9'd256 - index;

    wire [10:0] direct_magnitude;
    wire [10:0] mirror_magnitude;

    dbf_sincos_rom u_rom_direct (
        .index     (index),
        .magnitude (direct_magnitude)
    );

    dbf_sincos_rom u_rom_mirror (
        .index     (mirror_index),
        .magnitude (mirror_magnitude)
    );

    // quadrant folding
    wire [10:0] sine_magnitude = quadrant[0] ? mirror_magnitude : direct_magnitude;
    wire [10:0] cosine_magnitude = quadrant[0] ? direct_magnitude : mirror_magnitude;
    wire sine_negative = quadrant[1];
    wire cosine_negative = quadrant[1] ^ quadrant[0];

    wire [11:0] sine_positive = {1'b0, sine_magnitude};
    wire [11:0] cosine_positive = {1'b0, cosine_magnitude};

    always @(posedge clk) begin
        sine <= sine_negative ? -sine_positive : sine_positive;
        cosine <= cosine_negative ? -cosine_positive : cosine_positive;
    end

endmodule
