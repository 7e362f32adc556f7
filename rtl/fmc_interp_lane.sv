// One interpolator lane: the horizontal pass (H1, H2) and the vertical pass
// (V1, V2) of one output sample. Both passes share one shift-add form, with
// taps x0..x4 and phase 3 taken as phase 1 on mirrored taps:
//   128*x2 + 32*(x3-x2) + 8*(x3-x4) + 2*(x3-x1) + (x4-x0)     phase 1
//   128*x2 + 64*(x3-x2) + 16*(x3-x4) + 16*(x2-x1)             phase 2
//   128*x3 + 16*f*(x4-x3)                                      chroma
// Chroma is thus carried at 16 times its bilinear weights on both axes, so
// that luma and chroma share the final (v + 8192) >> 14. Where both luma
// phases are odd (centre), both passes take the phase 2 form, H2 halves its
// result, and V1 adds 64 times the nearest integer sample, which the row
// buffer keeps beside H, to the base row. The vertical phase
// comes one cycle ahead of the V1 taps and is decoded into local registers
// at H2, so that V1 holds only the tap muxes and the adders.
module fmc_interp_lane (
    input  logic               clk,

    input  logic [39:0]        taps,
    input  logic [2:0]         h_phase,
    input  logic               h_chroma,
    input  logic               h_centre,
    output logic signed [16:0] h_value,
    output logic [7:0]         h_nearest,

    input  logic [2:0]         v_phase,
    input  logic               v_chroma,
    input  logic signed [16:0] row_0,
    input  logic signed [16:0] row_1,
    input  logic signed [16:0] row_2,
    input  logic signed [16:0] row_3,
    input  logic [7:0]         row_nearest,
    output logic [7:0]         sample
);

    // Horizontal taps; chroma uses bytes 0 and 2 as x3 and x4
    logic [7:0] t0, t1, t2, t3, t4;
    logic       h_mirror, h_one, h_two;

    assign t0 = taps[7:0];
    assign t1 = taps[15:8];
    assign t2 = taps[23:16];
    assign t3 = taps[31:24];
    assign t4 = taps[39:32];

    assign h_mirror = !h_chroma && h_phase[1:0] == 2'd3;
    assign h_one    = !h_chroma && h_phase[0] && !h_centre;
    assign h_two    = !h_chroma && (h_phase[1:0] == 2'd2 || h_centre);

    logic signed [8:0] hx0, hx1, hx2, hx3, hx4;

    assign hx0 = $signed({1'b0, h_mirror ? t4 : t0});
    assign hx1 = $signed({1'b0, h_mirror ? t3 : t1});
    assign hx2 = $signed({1'b0, t2});
    assign hx3 = $signed({1'b0, h_chroma ? t0 : h_mirror ? t1 : t3});
    assign hx4 = $signed({1'b0, h_chroma ? t2 : h_mirror ? t0 : t4});

    // H1 differences and two partial sums
    logic signed [9:0]  hd, he, hg, hh;
    logic signed [15:0] h_near_next, h_far_next;

    assign hd = 10'(hx3) - 10'(hx2);
    assign he = h_chroma ? 10'(hx4) - 10'(hx3) : 10'(hx3) - 10'(hx4);
    assign hg = (h_two ? 10'(hx2) : 10'(hx3)) - 10'(hx1);
    assign hh = 10'(hx4) - 10'(hx0);

    always_comb begin
        h_near_next = 16'sd0;
        h_far_next  = 16'sd0;
        if (h_one) begin
            h_near_next = (16'(hd) <<< 5) + (16'(he) <<< 3);
            h_far_next  = (16'(hg) <<< 1) + 16'(hh);
        end else if (h_two) begin
            h_near_next = (16'(hd) <<< 6) + (16'(he) <<< 4);
            h_far_next  = 16'(hg) <<< 4;
        end else if (h_chroma) begin
            h_near_next = h_phase[0] ? 16'(he) <<< 4 : 16'sd0;
            h_far_next  = (h_phase[1] ? 16'(he) <<< 5 : 16'sd0)
                        + (h_phase[2] ? 16'(he) <<< 6 : 16'sd0);
        end
    end

    logic [7:0]         h_base;
    logic signed [15:0] h_near, h_far;
    logic               h_centre_held;

    always_ff @(posedge clk) begin
        h_base        <= h_chroma ? t0 : t2;
        h_near        <= h_near_next;
        h_far         <= h_far_next;
        h_centre_held <= h_centre;
    end

    // H2 result. At the centre the sum is 16 times the half sample, so
    // halving it is exact.
    logic signed [16:0] h_sum;

    assign h_sum = $signed({2'd0, h_base, 7'd0}) + 17'(h_near) + 17'(h_far);

    always_ff @(posedge clk) begin
        h_value   <= h_centre_held ? h_sum >>> 1 : h_sum;
        h_nearest <= h_base;
    end

    // Vertical selects beside the H2 register. The mirror select has one
    // copy for each tap mux and the phase 2 select one for each half of the
    // vg mux, and every copy is kept apart from the identical ones of the
    // other lanes, so that each drives at most 17 mux inputs.
    logic       v_mirror, v_mirror_0, v_mirror_1, v_mirror_3, v_mirror_4;
    logic       v_half, v_half_low, v_half_high;
    logic       v_one, v_two, v_centre, v_bilinear;
    logic [2:0] v_weight;

    assign v_mirror = !v_chroma && v_phase[1:0] == 2'd3;
    assign v_half   = !v_chroma && (v_phase[1:0] == 2'd2 || h_centre_held);

    (* keep *)
    always_ff @(posedge clk) begin
        v_mirror_0  <= v_mirror;
        v_mirror_1  <= v_mirror;
        v_mirror_3  <= v_mirror;
        v_mirror_4  <= v_mirror;
        v_half_low  <= v_half;
        v_half_high <= v_half;
        v_one       <= !v_chroma && v_phase[0] && !h_centre_held;
        v_two       <= v_half;
        v_centre    <= h_centre_held;
        v_bilinear  <= v_chroma;
        v_weight    <= v_phase;
    end

    // Vertical taps, oldest row first
    logic signed [16:0] vx0, vx1, vx2, vx3, vx4;

    assign vx0 = v_mirror_0 ? h_value : row_3;
    assign vx1 = v_mirror_1 ? row_0 : row_2;
    assign vx2 = row_1;
    assign vx3 = v_mirror_3 ? row_2 : row_0;
    assign vx4 = v_mirror_4 ? row_3 : h_value;

    // V1 differences and two partial sums
    logic signed [17:0] vd, ve, vg, vh;
    logic signed [17:0] wide_x2, wide_x3, vg_tap;
    logic signed [23:0] v_near_next, v_far_next;

    assign wide_x2 = 18'(vx2);
    assign wide_x3 = 18'(vx3);
    assign vg_tap[8:0]  = v_half_low  ? wide_x2[8:0]  : wide_x3[8:0];
    assign vg_tap[17:9] = v_half_high ? wide_x2[17:9] : wide_x3[17:9];

    assign vd = wide_x3 - wide_x2;
    assign ve = v_bilinear ? 18'(vx4) - wide_x3 : wide_x3 - 18'(vx4);
    assign vg = vg_tap - 18'(vx1);
    assign vh = 18'(vx4) - 18'(vx0);

    always_comb begin
        v_near_next = 24'sd0;
        v_far_next  = 24'sd0;
        if (v_one) begin
            v_near_next = (24'(vd) <<< 5) + (24'(ve) <<< 3);
            v_far_next  = (24'(vg) <<< 1) + 24'(vh);
        end else if (v_two) begin
            v_near_next = (24'(vd) <<< 6) + (24'(ve) <<< 4);
            v_far_next  = 24'(vg) <<< 4;
        end else if (v_bilinear) begin
            v_near_next = v_weight[0] ? 24'(ve) <<< 4 : 24'sd0;
            v_far_next  = (v_weight[1] ? 24'(ve) <<< 5 : 24'sd0)
                        + (v_weight[2] ? 24'(ve) <<< 6 : 24'sd0);
        end
    end

    logic signed [16:0] v_base;
    logic signed [23:0] v_near, v_far;

    always_ff @(posedge clk) begin
        if (v_bilinear) begin
            v_base <= vx3;
        end else if (v_centre) begin
            v_base <= vx2 + $signed({3'd0, row_nearest, 6'd0});
        end else begin
            v_base <= vx2;
        end
        v_near <= v_near_next;
        v_far  <= v_far_next;
    end

    // V2 sum, rounding and clip
    logic signed [23:0] v_sum;
    logic signed [9:0]  v_scaled;
    logic [7:0]         sample_next;

    assign v_sum    = (24'(v_base) <<< 7) + v_near + v_far + 24'sd8192;
    assign v_scaled = 10'(v_sum >>> 14);

    always_comb begin
        if (v_scaled[9]) begin
            sample_next = 8'd0;
        end else if (v_scaled[8]) begin
            sample_next = 8'd255;
        end else begin
            sample_next = v_scaled[7:0];
        end
    end

    always_ff @(posedge clk) begin
        sample <= sample_next;
    end

endmodule
