// Command packet decoder

module cmd_decode (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        word_valid,
    input  logic [32:0] word,

    input  logic        fft_idle,
    input  logic        retrack_idle,
    input  logic        fit_busy,
    input  logic        flags_clear,

    output logic        reg_write,
    output logic [7:0]  reg_address,
    output logic [15:0] reg_value,

    output logic        fft_hold,
    output logic        retrack_hold,
    output logic        retrack_hold_next,
    output logic        status,

    output logic        tw_we,
    output logic        tbl_we,
    output logic        tbl_sel,
    output logic [8:0]  table_addr,
    output logic [31:0] table_wdata,

    output logic        datapath_reset_request,
    output logic        adc_reset_request,
    output logic        gate_load,

    output logic        table_refused,
    output logic        bad_opcode
);

    localparam logic [7:0] OP_WRITE   = 8'h01;
    localparam logic [7:0] OP_RESERVE = 8'h02;
    localparam logic [7:0] OP_TABLE   = 8'h03;
    localparam logic [7:0] OP_RELEASE = 8'h04;
    localparam logic [7:0] OP_RESET   = 8'h05;
    localparam logic [7:0] OP_GATE    = 8'h06;

    // split the word
    logic       header;
    logic       payload;
    logic [7:0] opcode;
    logic [1:0] table_number;

    assign header       = word_valid & word[32];
    assign payload      = word_valid & ~word[32];
    assign opcode       = word[31:24];
    assign table_number = word[17:16];

    // write registers
    assign reg_write   = header & (opcode == OP_WRITE);
    assign reg_address = word[23:16];
    assign reg_value   = word[15:0];

    // reserve and release tables
    logic reserve;
    logic release_table;
    logic fft_hold_next;

    assign reserve           = header & (opcode == OP_RESERVE) & (table_number != 2'd3);
    assign release_table     = header & (opcode == OP_RELEASE);
    assign fft_hold_next     = reserve ? table_number == 2'd0 : fft_hold & ~release_table;
    assign retrack_hold_next = reserve ? table_number != 2'd0 : retrack_hold & ~release_table;

    // grant once the owner has been idle under its hold
    // The owner sees the hold and reports idle through registers on both
    // sides, so the grant waits three cycles before it trusts idle.
    logic [1:0] settle;
    logic       owner_idle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fft_hold     <= 1'b0;
            retrack_hold <= 1'b0;
            tbl_sel      <= 1'b0;
            settle       <= 2'd0;
            owner_idle   <= 1'b0;
            status       <= 1'b0;
        end else begin
            fft_hold     <= fft_hold_next;
            retrack_hold <= retrack_hold_next;
            owner_idle   <= fft_hold ? fft_idle : retrack_idle & ~fit_busy;

            if (reserve) begin
                tbl_sel <= table_number[1];
            end

            if (reserve | release_table) begin
                settle <= 2'd0;
                status <= 1'b0;
            end else if (fft_hold | retrack_hold) begin
                settle <= settle + {1'b0, settle != 2'd3};
                status <= status | ((settle == 2'd3) & owner_idle);
            end
        end
    end

    // open a table load on a granted table
    logic       load_start;
    logic       granted_table;
    logic       start_in_range;
    logic       table_open;
    logic [8:0] load_count;
    logic       load_word;
    logic       load_last;

    assign load_start     = header & (opcode == OP_TABLE);
    assign granted_table  = status & (table_number == 2'd0 ? fft_hold : retrack_hold & (table_number == {tbl_sel, ~tbl_sel}));
    assign start_in_range = (word[15:9] == 7'd0) & ~((table_number == 2'd0) & word[8]);
    assign load_word      = payload & table_open;
    assign load_last      = fft_hold ? load_count[7:0] == 8'd255 : load_count == 9'd511;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_open <= 1'b0;
        end else if (header) begin
            table_open <= load_start & granted_table & start_in_range;
        end else if (load_word & load_last) begin
            table_open <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (load_start) begin
            load_count <= word[8:0];
        end else if (load_word) begin
            load_count <= load_count + 9'd1;
        end
    end

    // register table writes
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tw_we  <= 1'b0;
            tbl_we <= 1'b0;
        end else begin
            tw_we  <= load_word & fft_hold;
            tbl_we <= load_word & retrack_hold;
        end
    end

    always_ff @(posedge clk) begin
        if (load_word) begin
            table_addr  <= load_count;
            table_wdata <= word[31:0];
        end
    end

    // register resets and gate loads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            datapath_reset_request <= 1'b0;
            adc_reset_request      <= 1'b0;
            gate_load              <= 1'b0;
        end else begin
            datapath_reset_request <= header & (opcode == OP_RESET) & word[0];
            adc_reset_request      <= header & (opcode == OP_RESET) & word[1];
            gate_load              <= header & (opcode == OP_GATE);
        end
    end

    // keep error flags until a record has sent them
    logic unknown_opcode;

    assign unknown_opcode = header & ((opcode == 8'h00) | (opcode > OP_GATE));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_refused <= 1'b0;
            bad_opcode    <= 1'b0;
        end else begin
            table_refused <= (load_start & ~granted_table) | (table_refused & ~flags_clear);
            bad_opcode    <= unknown_opcode | (bad_opcode & ~flags_clear);
        end
    end

endmodule
