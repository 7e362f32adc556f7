// Read stage of the reference cache. It takes the head of the lookup queue
// once its line is present and pix_credit is 1. The macro of its way takes
// the address at the next edge (E1), the macro output is registered beside
// each macro (E2) and the way select near the shifter (E3). Fills share the
// single-port macros: the read goes first while the beat buffer has room, and
// a full buffer takes the macro for that cycle.
module fmc_cache_read (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        q_valid,
    input  logic [7:0]  q_set,
    input  logic [1:0]  q_way,
    input  logic        q_word,
    input  logic        q_wait,
    input  logic        q_flat,
    output logic        q_pop,

    input  logic        pix_credit,
    output logic        rd_issue,
    output logic        rd_valid,
    output logic [63:0] rd_data,

    input  logic        fill_req,
    input  logic [1:0]  fill_req_way,
    input  logic        fill_full,
    output logic        fill_grant,

    input  logic        fill_wr_valid,
    input  logic [1:0]  fill_wr_way,
    input  logic [8:0]  fill_wr_addr,
    input  logic [63:0] fill_wr_data
);

    localparam logic [63:0] FLAT_WORD = 64'h8080_8080_8080_8080;

    // Port arbitration for the next cycle
    logic present;
    logic conflict;

    assign present = q_valid && !q_wait && pix_credit;
    assign conflict = present && !q_flat && fill_req && (fill_req_way == q_way);
    assign q_pop = present && !(conflict && fill_full);
    assign fill_grant = fill_req && !(conflict && !fill_full);

    // Data macros. Each macro registers the popped address itself (E1).
    logic [3:0]  macro_read;
    logic [3:0]  macro_write;
    logic [63:0] macro_dout [4];

    for (genvar w = 0; w < 4; w++) begin : g_way
        assign macro_read[w] = q_pop && !q_flat && (q_way == 2'(w));
        assign macro_write[w] = fill_wr_valid && (fill_wr_way == 2'(w));

        fmc_sram_512x64 u_data (
            .clk    (clk),
            .enable (macro_read[w] || macro_write[w]),
            .write  (macro_write[w]),
            .addr   (macro_write[w] ? fill_wr_addr : {q_set, q_word}),
            .wdata  (fill_wr_data),
            .rdata  (macro_dout[w])
        );
    end

    // E1 issue register
    logic       e1_valid;
    logic       e1_flat;
    logic [1:0] e1_way;
    logic [3:0] e1_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e1_valid <= 1'b0;
            e1_flat <= 1'b0;
            e1_way <= 2'd0;
            e1_read <= 4'd0;
        end else begin
            e1_valid <= q_pop;
            e1_flat <= q_flat;
            e1_way <= q_way;
            e1_read <= macro_read;
        end
    end

    assign rd_issue = e1_valid;

    // E2 data registers beside the macros
    logic [63:0] e2_data [4];
    logic        e2_valid;
    logic        e2_flat;
    logic [1:0]  e2_way;

    for (genvar w = 0; w < 4; w++) begin : g_e2
        logic data_clk;

        fmc_clock_gate u_gate (
            .clk     (clk),
            .enable  (e1_read[w]),
            .scan_en (scan_en),
            .gclk    (data_clk)
        );

        logic [63:0] data_q;

        always_ff @(posedge data_clk) begin
            data_q <= macro_dout[w];
        end

        assign e2_data[w] = data_q;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e2_valid <= 1'b0;
            e2_flat <= 1'b0;
            e2_way <= 2'd0;
        end else begin
            e2_valid <= e1_valid;
            e2_flat <= e1_flat;
            e2_way <= e1_way;
        end
    end

    // E3 way select
    logic rd_clk;

    fmc_clock_gate u_rd_gate (
        .clk     (clk),
        .enable  (e2_valid),
        .scan_en (scan_en),
        .gclk    (rd_clk)
    );

    always_ff @(posedge rd_clk) begin
        rd_data <= e2_flat ? FLAT_WORD : e2_data[e2_way];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
        end else begin
            rd_valid <= e2_valid;
        end
    end

    // Assertions
    logic [1:0] issue_track;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_track <= 2'd0;
        end else begin
            issue_track <= {issue_track[0], e1_valid};

            // A present head with credit goes at once unless a full buffer takes its macro
            head_issue: assert (!present || q_pop || (fill_full && fill_req_way == q_way && !q_flat));
            port_shared: assert ((macro_read & macro_write) == 4'd0);
            // rd_valid two cycles after rd_issue, without a stall
            issue_to_data: assert (rd_valid == issue_track[1]);
        end
    end

endmodule
