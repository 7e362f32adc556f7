// Interpolator: LANES lanes filter one step of a window row at a time. Each
// step's horizontal results shift into the row buffer column of that output
// position, which holds the four earlier rows that the vertical taps need.
// The lane outputs of a row are merged over its steps and leave as beats of
// eight samples as soon as a beat is complete.
module fmc_interp #(
    parameter int LANES = 8
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    input  logic                     step_valid,
    input  logic [(LANES+4)*8-1:0]   step_samples,
    input  logic [1:0]               step_index,
    input  logic                     step_chroma,
    input  logic                     step_wide,
    input  logic [2:0]               step_fx,
    input  logic [2:0]               step_fy,
    input  logic                     step_emit,
    input  logic                     step_end,
    input  logic [1:0]               step_pass,
    input  logic                     step_last,
    input  logic                     step_error,
    input  logic                     step_stream,

    output logic                     beat_valid,
    output logic [63:0]              beat_data,
    output logic [1:0]               beat_pass,
    output logic                     beat_end,
    output logic                     beat_last,
    output logic                     beat_error,
    output logic                     beat_stream
);

    localparam int STEPS_SHORT = (8 + LANES - 1) / LANES;

    typedef struct packed {
        logic [1:0] index;
        logic       wide;
        logic       emit;
        logic       last_row;
        logic [1:0] pass;
        logic       last;
        logic       error;
        logic       stream;
    } control_t;

    // Control beside the lanes
    control_t step_control, h1_control, h2_control, v1_control, v2_control;
    logic     h1_valid, h2_valid, v1_valid, v2_valid;

    assign step_control.index    = step_index;
    assign step_control.wide     = step_wide;
    assign step_control.emit     = step_emit;
    assign step_control.last_row = step_end;
    assign step_control.pass     = step_pass;
    assign step_control.last     = step_last;
    assign step_control.error    = step_error;
    assign step_control.stream   = step_stream;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h1_valid <= 1'b0;
            h2_valid <= 1'b0;
            v1_valid <= 1'b0;
            v2_valid <= 1'b0;
        end else begin
            h1_valid <= step_valid;
            h2_valid <= h1_valid;
            v1_valid <= h2_valid;
            v2_valid <= v1_valid;
        end
    end

    // Vertical phase and plane, taken by the lanes at H2
    logic [2:0] h1_fy;
    logic       h1_chroma;

    always_ff @(posedge clk) begin
        h1_fy      <= step_fy;
        h1_chroma  <= step_chroma;
        h1_control <= step_control;
        h2_control <= h1_control;
        v1_control <= h2_control;
        v2_control <= v1_control;
    end

    // Lanes
    logic               step_centre;
    logic signed [16:0] lane_h           [LANES];
    logic [7:0]         lane_nearest     [LANES];
    logic signed [16:0] lane_rows        [LANES][4];
    logic [7:0]         lane_row_nearest [LANES];
    logic [7:0]         lane_sample      [LANES];

    assign step_centre = !step_chroma && step_fx[0] && step_fy[0];

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        fmc_interp_lane u_lane (
            .clk         (clk),
            .taps        (step_samples[lane*8 +: 40]),
            .h_phase     (step_fx),
            .h_chroma    (step_chroma),
            .h_centre    (step_centre),
            .h_value     (lane_h[lane]),
            .h_nearest   (lane_nearest[lane]),
            .v_phase     (h1_fy),
            .v_chroma    (h1_chroma),
            .row_0       (lane_rows[lane][0]),
            .row_1       (lane_rows[lane][1]),
            .row_2       (lane_rows[lane][2]),
            .row_3       (lane_rows[lane][3]),
            .row_nearest (lane_row_nearest[lane]),
            .sample      (lane_sample[lane])
        );
    end

    // Row buffer. The columns of a lane are kept in the order of its steps,
    // and every step that passes H2 moves its own column, with the new H
    // shifted in, behind the others of that row. The first column is thus
    // always the one of the step at V1, which reads it without a select.
    for (genvar lane = 0; lane < LANES; lane++) begin : g_columns
        localparam int COLUMNS = (16 - lane + LANES - 1) / LANES;

        logic signed [16:0] columns [COLUMNS][4];
        logic [7:0]         nearest [COLUMNS][2];
        logic [1:0]         turn;
        logic               moves;

        assign turn  = (h2_control.wide || COLUMNS < STEPS_SHORT) ? 2'(COLUMNS) : 2'(STEPS_SHORT);
        assign moves = h2_valid && h2_control.index < 2'(COLUMNS);

        for (genvar column = 0; column < COLUMNS; column++) begin : g_column
            logic               column_gclk;
            logic signed [16:0] ages [4];
            logic [7:0]         nearest_ages [2];

            fmc_clock_gate u_gate (
                .clk     (clk),
                .enable  (moves && 2'(column) < turn),
                .scan_en (scan_en),
                .gclk    (column_gclk)
            );

            if (column + 1 < COLUMNS) begin : g_pass
                always_ff @(posedge column_gclk) begin
                    if (2'(column + 1) == turn) begin
                        ages         <= '{lane_h[lane], columns[0][0], columns[0][1], columns[0][2]};
                        nearest_ages <= '{lane_nearest[lane], nearest[0][0]};
                    end else begin
                        ages         <= columns[column + 1];
                        nearest_ages <= nearest[column + 1];
                    end
                end
            end else begin : g_last
                always_ff @(posedge column_gclk) begin
                    ages         <= '{lane_h[lane], columns[0][0], columns[0][1], columns[0][2]};
                    nearest_ages <= '{lane_nearest[lane], nearest[0][0]};
                end
            end

            assign columns[column] = ages;
            assign nearest[column] = nearest_ages;
        end

        for (genvar age = 0; age < 4; age++) begin : g_age
            assign lane_rows[lane][age] = columns[0][age];
        end

        assign lane_row_nearest[lane] = nearest[0][1];
    end

    // Merge the step into the row
    logic [15:0][7:0] row_samples;
    logic [15:0][7:0] merged;

    for (genvar column = 0; column < 16; column++) begin : g_merge
        assign merged[column] = (v2_control.index == 2'(column / LANES))
                              ? lane_sample[column % LANES]
                              : row_samples[column];
    end

    logic row_gclk;

    fmc_clock_gate u_row_gate (
        .clk     (clk),
        .enable  (v2_valid),
        .scan_en (scan_en),
        .gclk    (row_gclk)
    );

    always_ff @(posedge row_gclk) begin
        row_samples <= merged;
    end

    // Beat out when its eighth sample is done
    logic        first_done, second_done, beat_next;
    logic [63:0] beat_data_next;

    assign first_done  = v2_control.index == 2'(7 / LANES);
    assign second_done = v2_control.wide && v2_control.index == 2'(15 / LANES);
    assign beat_next   = v2_valid && v2_control.emit && (first_done || second_done);

    for (genvar position = 0; position < 8; position++) begin : g_beat
        assign beat_data_next[position*8 +: 8] = second_done ? merged[position + 8]
                                                              : merged[position];
    end

    logic beat_gclk;

    fmc_clock_gate u_beat_gate (
        .clk     (clk),
        .enable  (beat_next),
        .scan_en (scan_en),
        .gclk    (beat_gclk)
    );

    always_ff @(posedge beat_gclk) begin
        beat_data   <= beat_data_next;
        beat_pass   <= v2_control.pass;
        beat_end    <= v2_control.last_row && (v2_control.wide ? second_done : first_done);
        beat_last   <= v2_control.last;
        beat_error  <= v2_control.error;
        beat_stream <= v2_control.stream;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= beat_next;
        end
    end

endmodule
