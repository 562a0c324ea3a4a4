// Kestrel-DBF, eight-beam subband delay aligner
module kestrel_dbf (
    input  wire        clk_core,
    input  wire        core_rst_n,
    input  wire        pclk,
    input  wire        presetn,

    input  wire        s_axis_tvalid,
    input  wire [95:0] s_axis_tdata,
    input  wire [7:0]  s_axis_tuser,

    output wire        m_axis_tvalid,
    output wire [95:0] m_axis_tdata,
    output wire [7:0]  m_axis_tuser,

    input  wire        frame_sync,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,

    input  wire        bist_en,
    input  wire [2:0]  bist_sel,
    input  wire        bist_a_men,
    input  wire        bist_a_wen,
    input  wire        bist_a_ren,
    input  wire [8:0]  bist_a_addr,
    input  wire [31:0] bist_a_din,
    input  wire        bist_b_men,
    input  wire        bist_b_ren,
    input  wire [8:0]  bist_b_addr,
    output wire [31:0] bist_a_dout,
    output wire [31:0] bist_b_dout,

    input  wire        scan_en,
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // resets
    wire core_reset_n;
    wire apb_reset_n;

    dbf_reset_sync u_core_reset (
        .clk         (clk_core),
        .reset_n_in  (core_rst_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    dbf_reset_sync u_apb_reset (
        .clk         (pclk),
        .reset_n_in  (presetn),
        .test_mode   (test_mode),
        .reset_n_out (apb_reset_n)
    );

    // clock gates
    wire path_enable;
    wire bank_enable;
    wire path_clk;
    wire bank_clk;

    dbf_clock_gate u_path_gate (
        .clk         (clk_core),
        .enable      (path_enable),
        .test_enable (scan_en),
        .gated_clk   (path_clk)
    );

    dbf_clock_gate u_bank_gate (
        .clk         (clk_core),
        .enable      (bank_enable),
        .test_enable (scan_en),
        .gated_clk   (bank_clk)
    );

    // E1
    wire        beat_present;
    wire [95:0] beat_data;
    wire [7:0]  beat_user;
    wire        beat_accept;
    wire        beat_sof;
    wire        sof_present;
    wire        stream_sync;
    wire        bist_window;

    dbf_in_stage u_in_stage (
        .clk           (clk_core),
        .reset_n       (core_reset_n),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tuser  (s_axis_tuser),
        .bist_window   (bist_window),
        .beat_present  (beat_present),
        .beat_data     (beat_data),
        .beat_user     (beat_user),
        .beat_accept   (beat_accept),
        .beat_sof      (beat_sof),
        .sof_present   (sof_present),
        .stream_sync   (stream_sync)
    );

    // BIST bus
    wire         sram_bist_en;
    wire [7:0]   sram_a_bist_men;
    wire         sram_a_bist_wen;
    wire         sram_a_bist_ren;
    wire [8:0]   sram_a_bist_addr;
    wire [31:0]  sram_a_bist_din;
    wire [7:0]   sram_b_bist_men;
    wire         sram_b_bist_ren;
    wire [8:0]   sram_b_bist_addr;
    wire [127:0] buffer_a_capture;
    wire [127:0] buffer_b_capture;
    wire [63:0]  trim_a_capture;
    wire [63:0]  trim_b_capture;

    dbf_bist_if u_bist_if (
        .clk              (clk_core),
        .bank_clk         (bank_clk),
        .reset_n          (core_reset_n),
        .bist_en          (bist_en),
        .bist_sel         (bist_sel),
        .bist_a_men       (bist_a_men),
        .bist_a_wen       (bist_a_wen),
        .bist_a_ren       (bist_a_ren),
        .bist_a_addr      (bist_a_addr),
        .bist_a_din       (bist_a_din),
        .bist_b_men       (bist_b_men),
        .bist_b_ren       (bist_b_ren),
        .bist_b_addr      (bist_b_addr),
        .bist_a_dout      (bist_a_dout),
        .bist_b_dout      (bist_b_dout),
        .bist_window      (bist_window),
        .sram_bist_en     (sram_bist_en),
        .sram_a_men       (sram_a_bist_men),
        .sram_a_wen       (sram_a_bist_wen),
        .sram_a_ren       (sram_a_bist_ren),
        .sram_a_addr      (sram_a_bist_addr),
        .sram_a_din       (sram_a_bist_din),
        .sram_b_men       (sram_b_bist_men),
        .sram_b_ren       (sram_b_bist_ren),
        .sram_b_addr      (sram_b_bist_addr),
        .buffer_a_capture (buffer_a_capture),
        .buffer_b_capture (buffer_b_capture),
        .trim_a_capture   (trim_a_capture),
        .trim_b_capture   (trim_b_capture)
    );

    // APB
    wire        access_reg_write;
    wire        access_trim;
    wire        access_write;
    wire [9:0]  access_address;
    wire [31:0] access_wdata;
    wire        core_busy;
    wire [31:0] reg_rdata;

    dbf_apb_if u_apb_if (
        .pclk             (pclk),
        .apb_reset_n      (apb_reset_n),
        .core_rst_n       (core_rst_n),
        .apb_psel         (apb_psel),
        .apb_penable      (apb_penable),
        .apb_pwrite       (apb_pwrite),
        .apb_paddr        (apb_paddr),
        .apb_pwdata       (apb_pwdata),
        .apb_prdata       (apb_prdata),
        .apb_pready       (apb_pready),
        .apb_pslverr      (apb_pslverr),
        .clk              (clk_core),
        .bank_clk         (bank_clk),
        .core_reset_n     (core_reset_n),
        .bist_active      (bist_window),
        .reg_rdata        (reg_rdata),
        .trim_capture     (trim_a_capture),
        .access_reg_write (access_reg_write),
        .access_trim      (access_trim),
        .access_write     (access_write),
        .access_address   (access_address),
        .access_wdata     (access_wdata),
        .core_busy        (core_busy)
    );

    // beam settings and commit
    wire        commit;
    wire [1:0]  beat_delay;
    wire        beat_enable;
    wire [19:0] beat_slope;
    wire [19:0] beat_accumulator;
    wire        trim_written;
    wire        trim_half;
    wire        trim_valid;
    wire [3:0]  slot_valid;

    dbf_beam_regs u_beam_regs (
        .clk              (clk_core),
        .bank_clk         (bank_clk),
        .path_clk         (path_clk),
        .reset_n          (core_reset_n),
        .frame_sync       (frame_sync),
        .sof_present      (sof_present),
        .beat_sof         (beat_sof),
        .beat_beam        (beat_user[6:4]),
        .access_write     (access_reg_write),
        .access_address   (access_address),
        .access_wdata     (access_wdata),
        .core_busy        (core_busy),
        .bist_window      (bist_window),
        .trim_written     (trim_written),
        .trim_half        (trim_half),
        .trim_valid       (trim_valid),
        .stream_sync      (stream_sync),
        .slot_valid       (slot_valid),
        .commit           (commit),
        .beat_delay       (beat_delay),
        .beat_enable      (beat_enable),
        .beat_slope       (beat_slope),
        .beat_accumulator (beat_accumulator),
        .reg_rdata        (reg_rdata),
        .bank_enable      (bank_enable)
    );

    // alignment buffer
    wire [95:0] transport;

    dbf_align_buffer u_align_buffer (
        .clk              (clk_core),
        .path_clk         (path_clk),
        .reset_n          (core_reset_n),
        .beat_accept      (beat_accept),
        .beat_sof         (beat_sof),
        .beat_word        (beat_user[6:0]),
        .beat_data        (beat_data),
        .beat_delay       (beat_delay),
        .beat_enable      (beat_enable),
        .stream_sync      (stream_sync),
        .bist_window      (bist_window),
        .sram_bist_en     (sram_bist_en),
        .sram_a_bist_men  (sram_a_bist_men[3:0]),
        .sram_a_bist_wen  (sram_a_bist_wen),
        .sram_a_bist_ren  (sram_a_bist_ren),
        .sram_a_bist_addr (sram_a_bist_addr),
        .sram_a_bist_din  (sram_a_bist_din),
        .sram_b_bist_men  (sram_b_bist_men[3:0]),
        .sram_b_bist_ren  (sram_b_bist_ren),
        .sram_b_bist_addr (sram_b_bist_addr),
        .transport        (transport),
        .a_capture        (buffer_a_capture),
        .b_capture        (buffer_b_capture),
        .slot_valid       (slot_valid)
    );

    // trim tables
    wire [63:0] trim;

    dbf_trim_table u_trim_table (
        .clk              (clk_core),
        .path_clk         (path_clk),
        .bank_clk         (bank_clk),
        .reset_n          (core_reset_n),
        .beat_accept      (beat_accept),
        .beat_word        (beat_user[6:0]),
        .commit           (commit),
        .bist_window      (bist_window),
        .access_trim      (access_trim),
        .access_write     (access_write),
        .access_entry     (access_address[8:0]),
        .access_wdata     (access_wdata[15:0]),
        .sram_bist_en     (sram_bist_en),
        .sram_a_bist_men  (sram_a_bist_men[7:4]),
        .sram_a_bist_wen  (sram_a_bist_wen),
        .sram_a_bist_ren  (sram_a_bist_ren),
        .sram_a_bist_addr (sram_a_bist_addr[7:0]),
        .sram_a_bist_din  (sram_a_bist_din[15:0]),
        .sram_b_bist_men  (sram_b_bist_men[7:4]),
        .sram_b_bist_ren  (sram_b_bist_ren),
        .sram_b_bist_addr (sram_b_bist_addr[7:0]),
        .trim             (trim),
        .a_capture        (trim_a_capture),
        .b_capture        (trim_b_capture),
        .trim_written     (trim_written),
        .trim_half        (trim_half),
        .trim_valid       (trim_valid)
    );

    // phase ramp and sine/cosine
    wire [47:0] cosine;
    wire [47:0] sine;

    dbf_ramp u_ramp (
        .clk              (path_clk),
        .beat_slope       (beat_slope),
        .beat_accumulator (beat_accumulator),
        .beat_group       (beat_user[3:0]),
        .trim             (trim),
        .cosine           (cosine),
        .sine             (sine)
    );

    // rotators
    wire [95:0] rotated;

    genvar lane;

    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : g_lane
            dbf_rotator u_rotator (
                .clk     (path_clk),
                .sample  (transport[24*lane +: 24]),
                .cosine  (cosine[12*lane +: 12]),
                .sine    (sine[12*lane +: 12]),
                .rotated (rotated[24*lane +: 24])
            );
        end
    endgenerate

    // east output
    dbf_out_stage u_out_stage (
        .path_clk      (path_clk),
        .reset_n       (core_reset_n),
        .beat_present  (beat_present),
        .beat_accept   (beat_accept),
        .beat_user     (beat_user),
        .bist_window   (bist_window),
        .rotated       (rotated),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tuser  (m_axis_tuser),
        .path_enable   (path_enable)
    );

    // Scan insertion connects the chains.
    assign scan_out = 8'b0;

endmodule
