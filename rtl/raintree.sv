// raintree chip with pad ring

module raintree (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        adc_clk,
    input  logic        adc_frame,
    input  logic [11:0] adc_data,

    input  logic        cmd_clk,
    input  logic        cmd_valid,
    input  logic [3:0]  cmd_data,

    input  logic        prf_sync,

    output wire         res_clk,
    output wire         res_valid,
    output wire  [7:0]  res_data,

    output wire         rg_clk,
    output wire         rg_strobe,
    output wire  [11:0] rg_data,

    output wire         status,
    input  logic        test_mode,
    input  logic        scan_en
);

    logic        core_clk;
    logic        core_rst_n;
    logic        core_adc_clk;
    logic        core_adc_frame;
    logic [11:0] core_adc_data;
    logic        core_cmd_clk;
    logic        core_cmd_valid;
    logic [3:0]  core_cmd_data;
    logic        core_prf_sync;
    logic        core_res_clk;
    logic        core_res_valid;
    logic [7:0]  core_res_data;
    logic        core_rg_clk;
    logic        core_rg_strobe;
    logic [11:0] core_rg_data;
    logic        core_status;
    logic        core_test_mode;
    logic        core_scan_en;

    // west edge: core clock and ADC
    pad_in u_pad_clk (.pad (clk), .core (core_clk));
    pad_in u_pad_adc_clk (.pad (adc_clk), .core (core_adc_clk));
    pad_in u_pad_adc_frame (.pad (adc_frame), .core (core_adc_frame));
    pad_in u_pad_adc_data [11:0] (.pad (adc_data), .core (core_adc_data));

    // south edge: range gate and PRF
    pad_out u_pad_rg_clk (.core (core_rg_clk), .pad (rg_clk));
    pad_out u_pad_rg_strobe (.core (core_rg_strobe), .pad (rg_strobe));
    pad_out u_pad_rg_data [11:0] (.core (core_rg_data), .pad (rg_data));
    pad_in u_pad_prf_sync (.pad (prf_sync), .core (core_prf_sync));

    // east edge: result link
    pad_out u_pad_res_clk (.core (core_res_clk), .pad (res_clk));
    pad_out u_pad_res_valid (.core (core_res_valid), .pad (res_valid));
    pad_out u_pad_res_data [7:0] (.core (core_res_data), .pad (res_data));

    // north edge: command link, reset, test and status
    pad_in u_pad_cmd_clk (.pad (cmd_clk), .core (core_cmd_clk));
    pad_in u_pad_cmd_valid (.pad (cmd_valid), .core (core_cmd_valid));
    pad_in u_pad_cmd_data [3:0] (.pad (cmd_data), .core (core_cmd_data));
    pad_in u_pad_rst_n (.pad (rst_n), .core (core_rst_n));
    pad_in u_pad_test_mode (.pad (test_mode), .core (core_test_mode));
    pad_in u_pad_scan_en (.pad (scan_en), .core (core_scan_en));
    pad_out u_pad_status (.core (core_status), .pad (status));

    // one core and one I/O supply pair on each edge
    (* keep *) pad_vdd u_pad_vdd_west ();
    (* keep *) pad_vss u_pad_vss_west ();
    (* keep *) pad_iovdd u_pad_iovdd_west ();
    (* keep *) pad_iovss u_pad_iovss_west ();

    (* keep *) pad_vdd u_pad_vdd_south ();
    (* keep *) pad_vss u_pad_vss_south ();
    (* keep *) pad_iovdd u_pad_iovdd_south ();
    (* keep *) pad_iovss u_pad_iovss_south ();

    (* keep *) pad_vdd u_pad_vdd_east ();
    (* keep *) pad_vss u_pad_vss_east ();
    (* keep *) pad_iovdd u_pad_iovdd_east ();
    (* keep *) pad_iovss u_pad_iovss_east ();

    (* keep *) pad_vdd u_pad_vdd_north ();
    (* keep *) pad_vss u_pad_vss_north ();
    (* keep *) pad_iovdd u_pad_iovdd_north ();
    (* keep *) pad_iovss u_pad_iovss_north ();

    // core logic
    raintree_core u_core (
        .clk       (core_clk),
        .rst_n     (core_rst_n),
        .test_mode (core_test_mode),
        .scan_en   (core_scan_en),
        .adc_clk   (core_adc_clk),
        .adc_frame (core_adc_frame),
        .adc_data  (core_adc_data),
        .cmd_clk   (core_cmd_clk),
        .cmd_valid (core_cmd_valid),
        .cmd_data  (core_cmd_data),
        .prf_sync  (core_prf_sync),
        .res_clk   (core_res_clk),
        .res_valid (core_res_valid),
        .res_data  (core_res_data),
        .rg_clk    (core_rg_clk),
        .rg_strobe (core_rg_strobe),
        .rg_data   (core_rg_data),
        .status    (core_status)
    );

endmodule
