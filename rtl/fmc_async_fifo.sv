// Register crossing between hclk and clk: an eight-entry write FIFO of
// {haddr, hwdata} words with Gray pointers, and the synchronisers of the read
// request and acknowledge toggles. Each side catches the other side's reset
// with a reset synchroniser and a two-stage level (peer_rst), holds its own
// half clear while that level is high, and after its own reset waits until it
// has seen the other half clear. Pointers and toggles use four-stage
// synchronisers, so a cleared pointer arrives after the level that explains it.
module fmc_async_fifo (
    input  logic        hclk,
    input  logic        hresetn,
    input  logic        w_push,
    input  logic [43:0] w_data,
    output logic        w_full,
    output logic        w_clear,
    output logic        w_peer_rst,
    input  logic        w_rd_req,
    output logic        w_rd_ack,

    input  logic        clk,
    input  logic        rst_n,
    input  logic        r_pop,
    output logic [43:0] r_data,
    output logic        r_empty,
    output logic        r_clear,
    output logic        r_rd_req,
    input  logic        r_rd_ack,

    input  logic        scan_en
);

    localparam int POINTER_STAGES = 4;
    localparam int FLUSH_CYCLES = POINTER_STAGES;

    logic [3:0] read_gray;

    // AHB side: core reset level
    logic core_rst_caught;
    logic core_clear_seen;
    logic ahb_seen;
    logic ahb_hold;
    logic [2:0] ahb_flush;
    logic ahb_clear_q;
    logic core_clear_q;

    fmc_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_core_rst_catch (
        .clk   (hclk),
        .rst_n (rst_n),
        .d     (1'b0),
        .q     (core_rst_caught)
    );

    fmc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_rst_level (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_rst_caught),
        .q     (w_peer_rst)
    );

    // AHB side: recovery after its own reset
    fmc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_core_clear_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (core_clear_q),
        .q     (core_clear_seen)
    );

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_seen <= 1'b0;
        end else if (core_clear_seen) begin
            ahb_seen <= 1'b1;
        end
    end

    assign ahb_hold = w_peer_rst | ~ahb_seen;

    // The clear is stretched by the pointer synchroniser length, so stale
    // values still inside those synchronisers never reach the logic.
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_flush <= 3'(FLUSH_CYCLES);
        end else if (ahb_hold) begin
            ahb_flush <= 3'(FLUSH_CYCLES);
        end else if (ahb_flush != 3'd0) begin
            ahb_flush <= ahb_flush - 3'd1;
        end
    end

    assign w_clear = ahb_hold | (ahb_flush != 3'd0);

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_clear_q <= 1'b1;
        end else begin
            ahb_clear_q <= w_clear;
        end
    end

    // Core side: AHB reset level
    logic ahb_rst_caught;
    logic ahb_clear_seen;
    logic core_seen;
    logic core_hold;
    logic [2:0] core_flush;

    fmc_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_ahb_rst_catch (
        .clk   (clk),
        .rst_n (hresetn),
        .d     (1'b0),
        .q     (ahb_rst_caught)
    );

    logic r_peer_rst;

    fmc_sync #(.STAGES(2), .RESET_VALUE(1'b1)) u_ahb_rst_level (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ahb_rst_caught),
        .q     (r_peer_rst)
    );

    // Core side: recovery after its own reset
    fmc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_ahb_clear_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (ahb_clear_q),
        .q     (ahb_clear_seen)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_seen <= 1'b0;
        end else if (ahb_clear_seen) begin
            core_seen <= 1'b1;
        end
    end

    assign core_hold = r_peer_rst | ~core_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_flush <= 3'(FLUSH_CYCLES);
        end else if (core_hold) begin
            core_flush <= 3'(FLUSH_CYCLES);
        end else if (core_flush != 3'd0) begin
            core_flush <= core_flush - 3'd1;
        end
    end

    assign r_clear = core_hold | (core_flush != 3'd0);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_clear_q <= 1'b1;
        end else begin
            core_clear_q <= r_clear;
        end
    end

    // Write pointer
    logic [3:0] write_bin;
    logic [3:0] write_gray;
    logic [3:0] write_bin_next;
    logic [3:0] read_gray_sync;
    logic [3:0] read_gray_seen;
    logic push;

    assign push = w_push & ~w_full;
    assign write_bin_next = write_bin + 4'd1;

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            write_bin <= 4'd0;
            write_gray <= 4'd0;
        end else if (w_clear) begin
            write_bin <= 4'd0;
            write_gray <= 4'd0;
        end else if (push) begin
            write_bin <= write_bin_next;
            write_gray <= write_bin_next ^ (write_bin_next >> 1);
        end
    end

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_gray_sync
        fmc_sync #(.STAGES(POINTER_STAGES), .RESET_VALUE(1'b0)) u_sync (
            .clk   (hclk),
            .rst_n (hresetn),
            .d     (read_gray[bit_index]),
            .q     (read_gray_sync[bit_index])
        );
    end

    assign read_gray_seen = w_clear ? 4'd0 : read_gray_sync;
    assign w_full = w_clear | (write_gray == {~read_gray_seen[3:2], read_gray_seen[1:0]});

    // Storage, one gated entry per slot, written on hclk and read on clk
    logic [43:0] entry [8];

    for (genvar slot = 0; slot < 8; slot++) begin : g_entry
        logic entry_clk;
        logic [43:0] data_q;

        fmc_clock_gate u_gate (
            .clk     (hclk),
            .enable  (push && write_bin[2:0] == 3'(slot)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        // No reset: the core may still pop an entry in the cycles before it
        // sees hresetn, so the data must survive the reset of this side.
        always_ff @(posedge entry_clk) begin
            data_q <= w_data;
        end

        assign entry[slot] = data_q;
    end

    // Read pointer
    logic [3:0] read_bin;
    logic [3:0] read_bin_next;
    logic [3:0] write_gray_sync;
    logic [3:0] write_gray_seen;
    logic pop;

    assign pop = r_pop & ~r_empty;
    assign read_bin_next = read_bin + 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_bin <= 4'd0;
            read_gray <= 4'd0;
        end else if (r_clear) begin
            read_bin <= 4'd0;
            read_gray <= 4'd0;
        end else if (pop) begin
            read_bin <= read_bin_next;
            read_gray <= read_bin_next ^ (read_bin_next >> 1);
        end
    end

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_gray_sync
        fmc_sync #(.STAGES(POINTER_STAGES), .RESET_VALUE(1'b0)) u_sync (
            .clk   (clk),
            .rst_n (rst_n),
            .d     (write_gray[bit_index]),
            .q     (write_gray_sync[bit_index])
        );
    end

    assign write_gray_seen = r_clear ? 4'd0 : write_gray_sync;
    assign r_empty = r_clear | (read_gray == write_gray_seen);
    assign r_data = entry[read_bin[2:0]];

    // Read handshake toggles
    logic request_sync;
    logic acknowledge_sync;

    fmc_sync #(.STAGES(POINTER_STAGES), .RESET_VALUE(1'b0)) u_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (w_rd_req),
        .q     (request_sync)
    );

    fmc_sync #(.STAGES(POINTER_STAGES), .RESET_VALUE(1'b0)) u_acknowledge_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (r_rd_ack),
        .q     (acknowledge_sync)
    );

    assign r_rd_req = request_sync & ~r_clear;
    assign w_rd_ack = acknowledge_sync & ~w_clear;

endmodule
