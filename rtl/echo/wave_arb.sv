// Waveform buffer arbiter

module wave_arb (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        det_own,
    input  logic        det_buf,
    input  logic        det_en,
    input  logic        det_we,
    input  logic [8:0]  det_addr,
    input  logic [31:0] det_wdata,
    output logic [31:0] det_rdata,

    input  logic        rt_req,
    input  logic [8:0]  rt_addr,
    input  logic        rt_buf,
    output logic        rt_valid,
    output logic [31:0] rt_data,

    input  logic        tx_req,
    input  logic [8:0]  tx_addr,
    input  logic        tx_buf,
    output logic        tx_grant,
    output logic        tx_valid,
    output logic [31:0] tx_data,

    output logic        wave0_en,
    output logic        wave0_we,
    output logic [8:0]  wave0_addr,
    output logic [31:0] wave0_wdata,
    input  logic [31:0] wave0_rdata,

    output logic        wave1_en,
    output logic        wave1_we,
    output logic [8:0]  wave1_addr,
    output logic [31:0] wave1_wdata,
    input  logic [31:0] wave1_rdata
);

    // serve the retracker first, the result link in any other cycle
    logic       read;
    logic       read_buf;
    logic [8:0] read_addr;
    logic       det_wave0;
    logic       det_wave1;

    assign tx_grant  = tx_req && !rt_req;
    assign read      = rt_req || tx_req;
    assign read_buf  = rt_req ? rt_buf : tx_buf;
    assign read_addr = rt_req ? rt_addr : tx_addr;
    assign det_wave0 = det_own && !det_buf;
    assign det_wave1 = det_own && det_buf;

    // steer each buffer to the detector or the readers
    assign wave0_en    = det_wave0 ? det_en : (read && !read_buf);
    assign wave0_we    = det_wave0 && det_we;
    assign wave0_addr  = det_wave0 ? det_addr : read_addr;
    assign wave0_wdata = det_wdata;

    assign wave1_en    = det_wave1 ? det_en : (read && read_buf);
    assign wave1_we    = det_wave1 && det_we;
    assign wave1_addr  = det_wave1 ? det_addr : read_addr;
    assign wave1_wdata = det_wdata;

    assign det_rdata = det_buf ? wave1_rdata : wave0_rdata;

    // follow each read to its data
    logic [1:0] rt_pending;
    logic [1:0] tx_pending;
    logic [1:0] buf_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rt_pending <= '0;
            tx_pending <= '0;
            rt_valid   <= 1'b0;
            tx_valid   <= 1'b0;
        end else begin
            rt_pending <= {rt_pending[0], rt_req};
            tx_pending <= {tx_pending[0], tx_grant};
            rt_valid   <= rt_pending[1];
            tx_valid   <= tx_pending[1];
        end
    end

    always_ff @(posedge clk) begin
        buf_pending <= {buf_pending[0], read_buf};
    end

    // register the data beside the buffers
    logic [31:0] read_data;

    always_ff @(posedge clk) begin
        read_data <= buf_pending[1] ? wave1_rdata : wave0_rdata;
    end

    assign rt_data = read_data;
    assign tx_data = read_data;

    // readers never touch the buffer being filled
    assert property (@(posedge clk) disable iff (!rst_n)
        !(rt_req && det_own && (rt_buf == det_buf)));
    assert property (@(posedge clk) disable iff (!rst_n)
        !(tx_grant && det_own && (tx_buf == det_buf)));

endmodule
