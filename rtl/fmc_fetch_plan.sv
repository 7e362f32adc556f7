// Fetch planner. Each job gives a luma plane and then a chroma plane; for each
// plane the window is placed from the vector and clamped into the field (G),
// the descriptor is derived from the clamped columns while the first row
// address is multiplied out (M) and pushed to fmc_align, then the issue stage
// walks the window rows top to bottom, one lookup a cycle. A row shorter than
// the filter steps it needs is padded with flat lookups, so that the pixel
// path gets at least one word slot for every step.
module fmc_fetch_plan #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        job_valid,
    output logic        job_ready,
    input  logic        job_stream,
    input  logic [19:0] job_luma_base,
    input  logic [19:0] job_chroma_base,
    input  logic [11:0] job_stride,
    input  logic [6:0]  job_width_mb,
    input  logic [5:0]  job_height_mb,
    input  logic [10:0] job_x0,
    input  logic [9:0]  job_y0,
    input  logic        job_w16,
    input  logic        job_h16,
    input  logic [11:0] job_mvx,
    input  logic [11:0] job_mvy,
    input  logic [1:0]  job_pass,
    input  logic        job_flat,
    input  logic        job_error,
    input  logic        job_last,

    output logic        lk_valid,
    input  logic        lk_ready,
    output logic [31:4] lk_addr,
    output logic        lk_word,
    output logic        lk_flat,

    output logic        pd_valid,
    input  logic        pd_ready,
    output logic        pd_chroma,
    output logic        pd_wide,
    output logic        pd_tall,
    output logic [2:0]  pd_offset,
    output logic [4:0]  pd_left,
    output logic [4:0]  pd_span,
    output logic [2:0]  pd_slots,
    output logic [2:0]  pd_first_slots,
    output logic [2:0]  pd_fx,
    output logic [2:0]  pd_fy,
    output logic [1:0]  pd_pass,
    output logic        pd_last,
    output logic        pd_error,
    output logic        pd_stream,

    output logic        plan_idle
);

    localparam int STEPS_WIDE  = (16 + LANES - 1) / LANES;
    localparam int STEPS_SHORT = (8 + LANES - 1) / LANES;

    typedef struct packed {
        logic       chroma;
        logic       wide;
        logic       tall;
        logic [2:0] offset;
        logic [4:0] left;
        logic [4:0] span;
        logic [2:0] slots;
        logic [2:0] first_slots;
        logic [2:0] fx;
        logic [2:0] fy;
        logic [1:0] pass;
        logic       last;
        logic       error;
        logic       stream;
    } plane_t;

    typedef struct packed {
        logic        chroma;
        logic        wide;
        logic        tall;
        logic [4:0]  left;
        logic [12:0] column_first;
        logic [12:0] column_last;
        logic [2:0]  fx;
        logic [2:0]  fy;
        logic [1:0]  pass;
        logic        last;
        logic        error;
        logic        stream;
    } window_t;

    typedef struct packed {
        logic               flat;
        logic [19:0]        base;
        logic [11:0]        stride;
        logic signed [13:0] y_start;
        logic [9:0]         y_first;
        logic [9:0]         y_max;
        logic [4:0]         rows;
    } walk_t;

    function automatic logic [12:0] clamp(input logic signed [13:0] value,
                                          input logic signed [13:0] high);
        if (value < 14'sd0) begin
            return 13'd0;
        end else if (value > high) begin
            return high[12:0];
        end else begin
            return value[12:0];
        end
    endfunction

    // Job register
    logic        job_held, job_plane;
    logic        job_stream_q, job_w16_q, job_h16_q, job_flat_q, job_error_q, job_last_q;
    logic [19:0] job_luma_base_q, job_chroma_base_q;
    logic [11:0] job_stride_q, job_mvx_q, job_mvy_q;
    logic [6:0]  job_width_mb_q;
    logic [5:0]  job_height_mb_q;
    logic [10:0] job_x0_q;
    logic [9:0]  job_y0_q;
    logic [1:0]  job_pass_q;
    logic        geometry_load, job_take;

    assign job_ready = !job_held || (job_plane && geometry_load);
    assign job_take  = job_valid && job_ready;

    logic job_gclk;

    fmc_clock_gate u_job_gate (
        .clk     (clk),
        .enable  (job_take),
        .scan_en (scan_en),
        .gclk    (job_gclk)
    );

    always_ff @(posedge job_gclk) begin
        job_stream_q      <= job_stream;
        job_luma_base_q   <= job_luma_base;
        job_chroma_base_q <= job_chroma_base;
        job_stride_q      <= job_stride;
        job_width_mb_q    <= job_width_mb;
        job_height_mb_q   <= job_height_mb;
        job_x0_q          <= job_x0;
        job_y0_q          <= job_y0;
        job_w16_q         <= job_w16;
        job_h16_q         <= job_h16;
        job_mvx_q         <= job_mvx;
        job_mvy_q         <= job_mvy;
        job_pass_q        <= job_pass;
        job_flat_q        <= job_flat;
        job_error_q       <= job_error;
        job_last_q        <= job_last;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_held  <= 1'b0;
            job_plane <= 1'b0;
        end else begin
            if (job_take) begin
                job_held <= 1'b1;
            end else if (job_plane && geometry_load) begin
                job_held <= 1'b0;
            end
            if (geometry_load) begin
                job_plane <= ~job_plane;
            end
        end
    end

    // Window geometry of the next plane
    logic               chroma;
    logic [2:0]         phase_x, phase_y;
    logic signed [13:0] x_start, x_end, x_max, y_start, y_max;
    logic [4:0]         units, rows;
    logic [4:0]         left;

    assign chroma = job_plane;

    always_comb begin
        if (chroma) begin
            phase_x = job_mvx_q[2:0];
            phase_y = job_mvy_q[2:0];
            x_start = 14'($signed({1'b0, job_x0_q[10:1]})) + 14'($signed(job_mvx_q[11:3]));
            y_start = 14'($signed({1'b0, job_y0_q[9:1]})) + 14'($signed(job_mvy_q[11:3]));
            units   = job_w16_q ? 5'd9 : 5'd5;
            rows    = job_h16_q ? 5'd9 : 5'd5;
            x_max   = $signed({4'd0, job_width_mb_q, 3'd0}) - 14'sd1;
            y_max   = $signed({5'd0, job_height_mb_q, 3'd0}) - 14'sd1;
        end else begin
            phase_x = {1'b0, job_mvx_q[1:0]};
            phase_y = {1'b0, job_mvy_q[1:0]};
            x_start = 14'($signed({1'b0, job_x0_q})) + 14'($signed(job_mvx_q[11:2]))
                    - ((job_mvx_q[1:0] == 2'd3) ? 14'sd1 : 14'sd2);
            y_start = 14'($signed({1'b0, job_y0_q})) + 14'($signed(job_mvy_q[11:2]))
                    - ((job_mvy_q[1:0] == 2'd3) ? 14'sd1 : 14'sd2);
            units   = job_w16_q ? 5'd20 : 5'd12;
            rows    = job_h16_q ? 5'd20 : 5'd12;
            x_max   = $signed({3'd0, job_width_mb_q, 4'd0}) - 14'sd1;
            y_max   = $signed({4'd0, job_height_mb_q, 4'd0}) - 14'sd1;
        end
        if (job_flat_q) begin
            phase_x = 3'd0;
            phase_y = 3'd0;
            x_start = 14'sd0;
            y_start = 14'sd0;
            x_max   = 14'sd4095;
            y_max   = 14'sd0;
        end
    end

    assign x_end = x_start + 14'($signed({1'b0, units})) - 14'sd1;
    assign left  = !x_start[13] ? 5'd0
                 : (-x_start > 14'($signed({1'b0, units}))) ? units : 5'(-x_start);

    window_t geometry_window;
    walk_t   geometry_walk;
    logic    geometry_valid, product_load;

    assign geometry_load = job_held && (!geometry_valid || product_load);

    logic geometry_gclk;

    fmc_clock_gate u_geometry_gate (
        .clk     (clk),
        .enable  (geometry_load),
        .scan_en (scan_en),
        .gclk    (geometry_gclk)
    );

    always_ff @(posedge geometry_gclk) begin
        geometry_window.chroma       <= chroma;
        geometry_window.wide         <= job_w16_q;
        geometry_window.tall         <= job_h16_q;
        geometry_window.left         <= left;
        geometry_window.column_first <= clamp(x_start, x_max);
        geometry_window.column_last  <= clamp(x_end, x_max);
        geometry_window.fx           <= phase_x;
        geometry_window.fy           <= phase_y;
        geometry_window.pass         <= job_pass_q;
        geometry_window.last         <= job_last_q;
        geometry_window.error        <= job_error_q;
        geometry_window.stream       <= job_stream_q;

        geometry_walk.flat    <= job_flat_q;
        geometry_walk.base    <= job_flat_q ? 20'd0 : (chroma ? job_chroma_base_q : job_luma_base_q);
        geometry_walk.stride  <= job_flat_q ? 12'd0 : job_stride_q;
        geometry_walk.y_start <= y_start;
        geometry_walk.y_first <= 10'(clamp(y_start, y_max));
        geometry_walk.y_max   <= 10'(y_max);
        geometry_walk.rows    <= rows;
    end

    // Words and slots of the clamped rows
    logic [4:0]  span;
    logic [12:0] byte_first;
    logic [5:0]  byte_last;
    logic [2:0]  words, steps, slots, first_slots;
    logic [2:0]  previous_steps;

    assign span        = 5'(geometry_window.column_last - geometry_window.column_first);
    assign byte_first  = geometry_window.chroma ? {geometry_window.column_first[11:0], 1'b0}
                                                : geometry_window.column_first;
    assign byte_last   = {3'd0, byte_first[2:0]}
                       + (geometry_window.chroma ? {span, 1'b1} : {1'b0, span});
    assign words       = 3'(byte_last >> 3) + 3'd1;
    assign steps       = geometry_window.wide ? 3'(STEPS_WIDE) : 3'(STEPS_SHORT);
    assign slots       = (words > steps) ? words : steps;
    assign first_slots = (previous_steps > slots) ? previous_steps : slots;

    // The first row of a plane also covers the steps of the plane before
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_steps <= 3'd0;
        end else if (product_load) begin
            previous_steps <= steps;
        end
    end

    // Row address product and descriptor push
    plane_t      product_plane;
    logic        product_valid, product_sent, product_move;
    logic        product_flat;
    logic [11:0] product_stride;
    logic signed [13:0] product_y_start;
    logic [9:0]  product_y_first, product_y_max;
    logic [4:0]  product_rows;
    logic [2:0]  product_words;
    logic [20:0] row_product;
    logic [27:0] unit_address;
    logic [27:12] unit_high_next;
    logic        issue_free;

    assign product_load = geometry_valid && (!product_valid || product_move);
    assign pd_valid     = product_valid && !product_sent;
    assign product_move = product_valid && issue_free && (product_sent || pd_ready);

    logic product_gclk;

    fmc_clock_gate u_product_gate (
        .clk     (clk),
        .enable  (product_load),
        .scan_en (scan_en),
        .gclk    (product_gclk)
    );

    always_ff @(posedge product_gclk) begin
        product_plane.chroma      <= geometry_window.chroma;
        product_plane.wide        <= geometry_window.wide;
        product_plane.tall        <= geometry_window.tall;
        product_plane.offset      <= byte_first[2:0];
        product_plane.left        <= geometry_window.left;
        product_plane.span        <= span;
        product_plane.slots       <= slots;
        product_plane.first_slots <= first_slots;
        product_plane.fx          <= geometry_window.fx;
        product_plane.fy          <= geometry_window.fy;
        product_plane.pass        <= geometry_window.pass;
        product_plane.last        <= geometry_window.last;
        product_plane.error       <= geometry_window.error;
        product_plane.stream      <= geometry_window.stream;

        product_flat    <= geometry_walk.flat;
        product_stride  <= geometry_walk.stride;
        product_y_start <= geometry_walk.y_start;
        product_y_first <= geometry_walk.y_first;
        product_y_max   <= geometry_walk.y_max;
        product_rows    <= geometry_walk.rows;
        product_words   <= words;
        row_product     <= geometry_walk.y_first[9:1] * geometry_walk.stride;
        unit_address    <= {geometry_walk.base, 8'd0} + 28'(byte_first[12:3]);
        unit_high_next  <= 16'(({geometry_walk.base, 8'd0} + 28'(byte_first[12:3])
                                + 28'h1000) >> 12);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            geometry_valid <= 1'b0;
            product_valid  <= 1'b0;
            product_sent   <= 1'b0;
        end else begin
            if (geometry_load) begin
                geometry_valid <= 1'b1;
            end else if (product_load) begin
                geometry_valid <= 1'b0;
            end
            if (product_load) begin
                product_valid <= 1'b1;
            end else if (product_move) begin
                product_valid <= 1'b0;
            end
            if (product_load) begin
                product_sent <= 1'b0;
            end else if (pd_valid && pd_ready) begin
                product_sent <= 1'b1;
            end
        end
    end

    assign pd_chroma      = product_plane.chroma;
    assign pd_wide        = product_plane.wide;
    assign pd_tall        = product_plane.tall;
    assign pd_offset      = product_plane.offset;
    assign pd_left        = product_plane.left;
    assign pd_span        = product_plane.span;
    assign pd_slots       = product_plane.slots;
    assign pd_first_slots = product_plane.first_slots;
    assign pd_fx          = product_plane.fx;
    assign pd_fy          = product_plane.fy;
    assign pd_pass        = product_plane.pass;
    assign pd_last        = product_plane.last;
    assign pd_error       = product_plane.error;
    assign pd_stream      = product_plane.stream;

    // Issue
    logic               issue_valid, issue_flat, issue_word;
    logic [4:0]         issue_row, issue_rows;
    logic [1:0]         issue_slot;
    logic [2:0]         issue_words, issue_slots, issue_first_slots, row_slots;
    logic signed [13:0] issue_y;
    logic [9:0]         issue_y_max, next_y_clamped, after_next_clamped, after_first_clamped;
    logic [11:0]        issue_stride;
    logic [27:0]        issue_row_address, issue_address, next_row_address;
    logic [12:0]        row_low;
    logic [27:12]       issue_high_next;
    logic               issue, slot_last, plane_last, issue_pair, next_pair, first_pair;

    assign issue      = issue_valid && (!lk_valid || lk_ready);
    assign row_slots  = (issue_row == 5'd0) ? issue_first_slots : issue_slots;
    assign slot_last  = {1'b0, issue_slot} == row_slots - 3'd1;
    assign plane_last = slot_last && issue_row == issue_rows - 5'd1;
    assign issue_free = !issue_valid || (issue && plane_last);

    // The stride is added where the next row starts a new row pair of the
    // field. That is decided a row ahead into issue_pair, so that the clamp
    // stays out of the cycle of the add. The add itself is 12 bits wide, and
    // its carry picks the high part plus one from a register, because
    // synthesis turned an increment beside the add into one ripple chain
    // with it.
    assign next_y_clamped      = 10'(clamp(issue_y + 14'sd1, 14'($signed({1'b0, issue_y_max}))));
    assign after_next_clamped  = 10'(clamp(issue_y + 14'sd2, 14'($signed({1'b0, issue_y_max}))));
    assign next_pair           = after_next_clamped != next_y_clamped && !after_next_clamped[0];
    assign after_first_clamped = 10'(clamp(product_y_start + 14'sd1,
                                           14'($signed({1'b0, product_y_max}))));
    assign first_pair          = after_first_clamped != product_y_first && !after_first_clamped[0];
    assign row_low             = {1'b0, issue_row_address[11:0]}
                               + (issue_pair ? {1'b0, issue_stride} : 13'd0);
    assign next_row_address    = {row_low[12] ? issue_high_next : issue_row_address[27:12],
                                  row_low[11:0]};

    logic issue_gclk;

    fmc_clock_gate u_issue_gate (
        .clk     (clk),
        .enable  (product_move || issue),
        .scan_en (scan_en),
        .gclk    (issue_gclk)
    );

    always_ff @(posedge issue_gclk) begin
        if (product_move) begin
            issue_flat        <= product_flat;
            issue_rows        <= product_rows;
            issue_words       <= product_words;
            issue_slots       <= product_plane.slots;
            issue_first_slots <= product_plane.first_slots;
            issue_stride      <= product_stride;
            issue_y_max       <= product_y_max;
            issue_y           <= product_y_start;
            issue_word        <= product_y_first[0];
            issue_pair        <= first_pair;
            issue_row_address <= unit_address + 28'(row_product);
            issue_address     <= unit_address + 28'(row_product);
            issue_row         <= 5'd0;
            issue_slot        <= 2'd0;
        end else if (!slot_last) begin
            issue_slot    <= issue_slot + 2'd1;
            issue_address <= issue_address + 28'd1;
        end else begin
            issue_slot        <= 2'd0;
            issue_row         <= issue_row + 5'd1;
            issue_y           <= issue_y + 14'sd1;
            issue_word        <= next_y_clamped[0];
            issue_pair        <= next_pair;
            issue_row_address <= next_row_address;
            issue_address     <= next_row_address;
        end
    end

    // The high part plus one follows the row address a cycle late, and on
    // the clock itself, so that stalls do not hold it back. That is early
    // enough because a new row pair starts at most every second row.
    always_ff @(posedge clk) begin
        if (product_move) begin
            issue_high_next <= 16'(({unit_high_next, unit_address[11:0]}
                                    + 28'(row_product)) >> 12);
        end else begin
            issue_high_next <= issue_row_address[27:12] + 16'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_valid <= 1'b0;
        end else if (product_move) begin
            issue_valid <= 1'b1;
        end else if (issue && plane_last) begin
            issue_valid <= 1'b0;
        end
    end

    // Lookup register
    logic lookup_gclk;

    fmc_clock_gate u_lookup_gate (
        .clk     (clk),
        .enable  (issue),
        .scan_en (scan_en),
        .gclk    (lookup_gclk)
    );

    always_ff @(posedge lookup_gclk) begin
        lk_addr <= issue_address;
        lk_word <= issue_word;
        lk_flat <= issue_flat || {1'b0, issue_slot} >= issue_words;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            lk_valid <= 1'b0;
        end else if (issue) begin
            lk_valid <= 1'b1;
        end else if (lk_ready) begin
            lk_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        assert (!rst_n || !(issue && slot_last && !product_move && row_low[12])
                || issue_high_next == issue_row_address[27:12] + 16'd1)
            else $error("fmc_fetch_plan: high address bits not ready for a carry");
    end

    assign plan_idle = !job_held && !geometry_valid && !product_valid && !issue_valid && !lk_valid;

endmodule
