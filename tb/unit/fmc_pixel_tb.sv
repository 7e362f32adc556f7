// Unit bench of the pixel path: fetch planner, shifter, interpolator, averager
module fmc_pixel_tb;

    parameter int LANES = 8;

    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // Jobs
    typedef struct {
        int  stream;
        int  luma_base;
        int  chroma_base;
        int  stride;
        int  width_mb;
        int  height_mb;
        int  x0;
        int  y0;
        int  w16;
        int  h16;
        int  mvx;
        int  mvy;
        int  pass;
        int  flat;
        int  error;
        int  last;
    } job_t;

    job_t        jobs [$];
    logic [66:0] expected [$];
    int          expected_job [$];

    // Frame store hash
    function automatic int frame_byte(int base, int stride, int column, int row);
        logic [31:0] address;
        logic [31:0] hash;
        address = 32'(base) * 32'd4096 + 32'(row / 2) * 32'(stride) * 32'd16
                + 32'(column / 8) * 32'd16 + 32'(8 * (row % 2)) + 32'(column % 8);
        hash = address * 32'h9E37_79B1;
        return int'(((hash >> 24) ^ (hash >> 11)) & 32'hFF);
    endfunction

    function automatic int clamp(int value, int low, int high);
        if (value < low) return low;
        if (value > high) return high;
        return value;
    endfunction

    function automatic int luma_sample(job_t job, int x, int y);
        if (job.flat != 0) return 128;
        return frame_byte(job.luma_base, job.stride, clamp(x, 0, 16 * job.width_mb - 1),
                          clamp(y, 0, 16 * job.height_mb - 1));
    endfunction

    function automatic int chroma_sample(job_t job, int component, int u, int v);
        if (job.flat != 0) return 128;
        return frame_byte(job.chroma_base, job.stride,
                          2 * clamp(u, 0, 8 * job.width_mb - 1) + component,
                          clamp(v, 0, 8 * job.height_mb - 1));
    endfunction

    // Luma kernels and first taps
    int kernel [4][5] = '{
        '{0, 0, 128, 0, 0},
        '{-1, -2, 96, 42, -7},
        '{0, -16, 80, 80, -16},
        '{-7, 42, 96, -2, -1}
    };
    int first_tap [4] = '{-2, -2, -2, -1};

    function automatic int floor_shift(int value, int shift);
        return value >>> shift;
    endfunction

    function automatic int predict_luma(job_t job, int x, int y);
        int fx, fy, big_x, big_y, sum, h;
        fx = job.mvx & 3;
        fy = job.mvy & 3;
        big_x = job.x0 + x + floor_shift(job.mvx, 2);
        big_y = job.y0 + y + floor_shift(job.mvy, 2);

        // both phases odd: mean of the nearest integer and the centre half sample
        if (fx[0] && fy[0]) begin
            int half [4] = '{-1, 5, 5, -1};
            int nearest;
            sum = 0;
            for (int j = 0; j < 4; j++) begin
                for (int k = 0; k < 4; k++) begin
                    sum += half[j] * half[k] * luma_sample(job, big_x - 1 + k, big_y - 1 + j);
                end
            end
            nearest = luma_sample(job, big_x + fx[1], big_y + fy[1]);
            return clamp(floor_shift(64 * nearest + sum + 64, 7), 0, 255);
        end

        sum = 0;
        for (int j = 0; j < 5; j++) begin
            h = 0;
            for (int k = 0; k < 5; k++) begin
                h += kernel[fx][k] * luma_sample(job, big_x + first_tap[fx] + k,
                                                 big_y + first_tap[fy] + j);
            end
            sum += kernel[fy][j] * h;
        end
        return clamp(floor_shift(sum + 8192, 14), 0, 255);
    endfunction

    function automatic int predict_chroma(job_t job, int component, int u, int v);
        int fx, fy, big_u, big_v, g0, g1;
        fx = job.mvx & 7;
        fy = job.mvy & 7;
        big_u = job.x0 / 2 + u + floor_shift(job.mvx, 3);
        big_v = job.y0 / 2 + v + floor_shift(job.mvy, 3);
        g0 = (8 - fx) * chroma_sample(job, component, big_u, big_v)
           + fx * chroma_sample(job, component, big_u + 1, big_v);
        g1 = (8 - fx) * chroma_sample(job, component, big_u, big_v + 1)
           + fx * chroma_sample(job, component, big_u + 1, big_v + 1);
        return ((8 - fy) * g0 + fy * g1 + 32) >> 6;
    endfunction

    // Expected beats of a job, in output order
    logic [63:0] forward_beats [48];

    task automatic expect_job(job_t job, int number);
        int width, height, beats;
        logic [63:0] words [48];
        beats = 0;
        width = job.w16 != 0 ? 16 : 8;
        height = job.h16 != 0 ? 16 : 8;
        for (int y = 0; y < height; y++) begin
            for (int x = 0; x < width; x += 8) begin
                for (int i = 0; i < 8; i++) begin
                    words[beats][i*8 +: 8] = 8'(predict_luma(job, x + i, y));
                end
                beats++;
            end
        end
        for (int v = 0; v < height / 2; v++) begin
            for (int m = 0; m < width; m += 8) begin
                for (int i = 0; i < 8; i++) begin
                    words[beats][i*8 +: 8] = 8'(predict_chroma(job, (m + i) % 2, (m + i) / 2, v));
                end
                beats++;
            end
        end
        for (int b = 0; b < beats; b++) begin
            if (job.pass == 1) begin
                forward_beats[b] = words[b];
            end else begin
                logic [63:0] word;
                word = words[b];
                if (job.pass == 2) begin
                    for (int i = 0; i < 8; i++) begin
                        word[i*8 +: 8] = 8'((int'(forward_beats[b][i*8 +: 8])
                                           + int'(words[b][i*8 +: 8]) + 1) >> 1);
                    end
                end
                expected.push_back({1'(job.stream), 1'(job.error),
                                    1'(job.last != 0 && b == beats - 1), word});
                expected_job.push_back(number);
            end
        end
    endtask

    // Reference model vectors, first word the count
    string       job_file, beat_file;
    logic [66:0] model_beats [$];
    int          model_errors = 0;

    logic [127:0] job_words [4096];
    logic [127:0] beat_words [16384];

    task automatic load_vectors();
        job_t job;
        $readmemh(job_file, job_words);
        $readmemh(beat_file, beat_words);
        jobs.delete();
        for (int i = 1; i <= int'(job_words[0]); i++) begin
            {job.stream, job.luma_base, job.chroma_base, job.stride, job.width_mb,
             job.height_mb, job.x0, job.y0, job.w16, job.h16, job.mvx, job.mvy,
             job.pass, job.flat, job.error, job.last} = {
                31'd0, job_words[i][117], 12'd0, job_words[i][116:97],
                12'd0, job_words[i][96:77], 20'd0, job_words[i][76:65],
                25'd0, job_words[i][64:58], 26'd0, job_words[i][57:52],
                21'd0, job_words[i][51:41], 22'd0, job_words[i][40:31],
                31'd0, job_words[i][30], 31'd0, job_words[i][29],
                {20{job_words[i][28]}}, job_words[i][28:17],
                {20{job_words[i][16]}}, job_words[i][16:5],
                30'd0, job_words[i][4:3], 31'd0, job_words[i][2],
                31'd0, job_words[i][1], 31'd0, job_words[i][0]};
            jobs.push_back(job);
        end
        for (int i = 1; i <= int'(beat_words[0]); i++) begin
            model_beats.push_back(beat_words[i][66:0]);
        end
        $display("fmc_pixel_tb: %0d jobs and %0d beats from %s and %s", jobs.size(),
                 model_beats.size(), job_file, beat_file);
    endtask

    // The bench's own expectations must agree with the model's
    task automatic compare_model();
        if (model_beats.size() != expected.size()) begin
            $display("ERROR: model gives %0d beats, the bench %0d", model_beats.size(),
                     expected.size());
            model_errors++;
        end
        foreach (expected[i]) begin
            if (i < model_beats.size() && model_beats[i] != expected[i]) begin
                if (model_errors < 5) begin
                    $display("ERROR: beat %0d, model %h, bench %h", i, model_beats[i], expected[i]);
                end
                model_errors++;
            end
        end
        $display("fmc_pixel_tb: bench expectations against the model, %0d mismatches",
                 model_errors);
    endtask

    // Stimulus
    job_t picture [2];

    // The bases of stream 0 sit at 0xF00 in the low 12 address bits, and
    // stream 1 has a wide stride, so that row addresses carry out of bit 11
    initial begin
        picture[0] = '{stream: 0, luma_base: 32'h0012F, chroma_base: 32'h0045F, stride: 13,
                       width_mb: 6, height_mb: 4, x0: 0, y0: 0, w16: 1, h16: 1, mvx: 0,
                       mvy: 0, pass: 0, flat: 0, error: 0, last: 1};
        picture[1] = '{stream: 1, luma_base: 32'hA0010, chroma_base: 32'hA0333, stride: 1011,
                       width_mb: 5, height_mb: 3, x0: 0, y0: 0, w16: 1, h16: 1, mvx: 0,
                       mvy: 0, pass: 0, flat: 0, error: 0, last: 1};
    end

    function automatic job_t make_job(int stream, int x0, int y0, int w16, int h16,
                                      int mvx, int mvy, int pass, int last, int error);
        job_t job;
        job = picture[stream];
        job.x0 = x0;
        job.y0 = y0;
        job.w16 = w16;
        job.h16 = h16;
        job.mvx = mvx;
        job.mvy = mvy;
        job.pass = pass;
        job.last = last;
        job.error = error;
        return job;
    endfunction

    // A macroblock of one partition type, each partition single or a pair
    task automatic add_macroblock(int stream, int mb_x, int mb_y, int kind, int spread);
        int count, w16, h16, px, py, error, pair, mvx, mvy;
        error = $urandom_range(0, 7) == 0;
        count = (kind == 0) ? 1 : (kind == 3) ? 4 : 2;
        w16 = (kind == 0 || kind == 1);
        h16 = (kind == 0 || kind == 2);
        for (int part = 0; part < count; part++) begin
            px = (kind == 2) ? 8 * part : (kind == 3) ? 8 * (part % 2) : 0;
            py = (kind == 1) ? 8 * part : (kind == 3) ? 8 * (part / 2) : 0;
            pair = $urandom_range(0, 2) == 0;
            for (int pass = 0; pass <= pair; pass++) begin
                mvx = $urandom_range(0, 2 * spread) - spread;
                mvy = $urandom_range(0, 2 * spread) - spread;
                jobs.push_back(make_job(stream, 16 * mb_x + px, 16 * mb_y + py, w16, h16,
                                        mvx, mvy, pair ? pass + 1 : 0,
                                        part == count - 1 && pass == pair, error));
            end
        end
    endtask

    initial begin
        job_t job;
        int far [8] = '{1, 2, 3, 5, 9, 17, 33, 64};
        #1;

        // Every luma phase pair at every word alignment, every chroma phase pair
        for (int mvx = 0; mvx < 32; mvx++) begin
            for (int mvy = 0; mvy < 8; mvy++) begin
                jobs.push_back(make_job(0, 32, 16, 1, 1, mvx, mvy + 8 * (mvx % 3), 0, 1, 0));
            end
        end

        // Edges and corners, from 1 to 64 samples outside
        for (int corner = 0; corner < 4; corner++) begin
            for (int distance = 0; distance < 8; distance++) begin
                for (int kind = 0; kind < 4; kind++) begin
                    int mb_x, mb_y, sign_x, sign_y, mvx, mvy, w16, h16;
                    mb_x = (corner % 2 == 0) ? 0 : picture[0].width_mb - 1;
                    mb_y = (corner / 2 == 0) ? 0 : picture[0].height_mb - 1;
                    sign_x = (corner % 2 == 0) ? -1 : 1;
                    sign_y = (corner / 2 == 0) ? -1 : 1;
                    w16 = kind < 2;
                    h16 = kind % 2 == 0;
                    mvx = sign_x * (4 * (far[distance] + 8)) + int'($urandom_range(0, 3));
                    mvy = sign_y * (4 * far[(distance + kind) % 8]) + int'($urandom_range(0, 3));
                    if (kind == 3) mvy = int'($urandom_range(0, 15)) - 8;
                    jobs.push_back(make_job(0, 16 * mb_x + 8 * (1 - w16) * (corner % 2),
                                            16 * mb_y + 8 * (1 - h16) * (corner / 2),
                                            w16, h16, mvx, mvy, 0, 1, 0));
                    mvx = sign_x * 4 * far[distance] - int'($urandom_range(0, 7));
                    jobs.push_back(make_job(0, 16 * mb_x, 16 * mb_y, w16, h16,
                                            mvx, mvy, 0, 1, 0));
                end
            end
        end

        // Flat jobs of every size, with no picture behind them
        for (int kind = 0; kind < 4; kind++) begin
            job = make_job(1, 16 * kind, 0, kind < 2, kind % 2 == 0, 5, 7, 0, 1, 1);
            job.flat = 1;
            job.width_mb = 0;
            job.height_mb = 0;
            job.stride = 0;
            jobs.push_back(job);
        end

        // Macroblocks of both streams, pairs included
        for (int count = 0; count < 160; count++) begin
            int stream;
            stream = $urandom_range(0, 1);
            add_macroblock(stream, $urandom_range(0, picture[stream].width_mb - 1),
                           $urandom_range(0, picture[stream].height_mb - 1),
                           $urandom_range(0, 3), (count < 80) ? 40 : 300);
        end

        // Vectors from the reference model replace the generated jobs
        if ($value$plusargs("jobs=%s", job_file) && $value$plusargs("beats=%s", beat_file)) begin
            load_vectors();
        end

        foreach (jobs[i]) begin
            expect_job(jobs[i], i);
        end
        if (model_beats.size() != 0) begin
            compare_model();
        end
        $display("fmc_pixel_tb: LANES %0d, %0d jobs, %0d beats", LANES, jobs.size(),
                 expected.size());
    end

    // Planner inputs
    logic        job_valid, job_ready;
    logic        job_stream, job_w16, job_h16, job_flat, job_error, job_last;
    logic [19:0] job_luma_base, job_chroma_base;
    logic [11:0] job_stride, job_mvx, job_mvy;
    logic [6:0]  job_width_mb;
    logic [5:0]  job_height_mb;
    logic [10:0] job_x0;
    logic [9:0]  job_y0;
    logic [1:0]  job_pass;

    int job_sent = 0;
    int job_gap = 0;
    int next_job;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            job_valid <= 1'b0;
        end else if (!job_valid || job_ready) begin
            if (job_valid) begin
                job_sent <= job_sent + 1;
            end
            next_job = job_valid ? job_sent + 1 : job_sent;
            if (next_job < jobs.size() && $urandom_range(0, 99) >= job_gap) begin
                job_t job;
                job = jobs[next_job];
                job_valid       <= 1'b1;
                job_stream      <= 1'(job.stream);
                job_luma_base   <= 20'(job.luma_base);
                job_chroma_base <= 20'(job.chroma_base);
                job_stride      <= 12'(job.stride);
                job_width_mb    <= 7'(job.width_mb);
                job_height_mb   <= 6'(job.height_mb);
                job_x0          <= 11'(job.x0);
                job_y0          <= 10'(job.y0);
                job_w16         <= 1'(job.w16);
                job_h16         <= 1'(job.h16);
                job_mvx         <= 12'(job.mvx);
                job_mvy         <= 12'(job.mvy);
                job_pass        <= 2'(job.pass);
                job_flat        <= 1'(job.flat);
                job_error       <= 1'(job.error);
                job_last        <= 1'(job.last);
            end else begin
                job_valid <= 1'b0;
            end
        end
    end

    // Pixel path
    logic        lk_valid, lk_ready, lk_word, lk_flat;
    logic [31:4] lk_addr;
    logic        pd_valid, pd_ready, pd_chroma, pd_wide, pd_tall, pd_last, pd_error, pd_stream;
    logic [2:0]  pd_offset, pd_slots, pd_first_slots, pd_fx, pd_fy;
    logic [4:0]  pd_left, pd_span;
    logic [1:0]  pd_pass;
    logic        plan_idle;
    logic        rd_valid, filt_valid;
    logic [63:0] rd_data;
    logic        step_valid, step_chroma, step_wide, step_emit, step_end;
    logic        step_last, step_error, step_stream;
    logic [(LANES+4)*8-1:0] step_samples;
    logic [1:0]  step_index, step_pass;
    logic [2:0]  step_fx, step_fy;
    logic        beat_valid, beat_end, beat_last, beat_error, beat_stream;
    logic [63:0] beat_data;
    logic [1:0]  beat_pass;
    logic        pred_valid, pred_ready, pred_last, pred_stream, pred_error, pix_credit;
    logic [63:0] pred_data;

    fmc_fetch_plan #(.LANES(LANES)) u_plan (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .job_valid       (job_valid),
        .job_ready       (job_ready),
        .job_stream      (job_stream),
        .job_luma_base   (job_luma_base),
        .job_chroma_base (job_chroma_base),
        .job_stride      (job_stride),
        .job_width_mb    (job_width_mb),
        .job_height_mb   (job_height_mb),
        .job_x0          (job_x0),
        .job_y0          (job_y0),
        .job_w16         (job_w16),
        .job_h16         (job_h16),
        .job_mvx         (job_mvx),
        .job_mvy         (job_mvy),
        .job_pass        (job_pass),
        .job_flat        (job_flat),
        .job_error       (job_error),
        .job_last        (job_last),
        .lk_valid        (lk_valid),
        .lk_ready        (lk_ready),
        .lk_addr         (lk_addr),
        .lk_word         (lk_word),
        .lk_flat         (lk_flat),
        .pd_valid        (pd_valid),
        .pd_ready        (pd_ready),
        .pd_chroma       (pd_chroma),
        .pd_wide         (pd_wide),
        .pd_tall         (pd_tall),
        .pd_offset       (pd_offset),
        .pd_left         (pd_left),
        .pd_span         (pd_span),
        .pd_slots        (pd_slots),
        .pd_first_slots  (pd_first_slots),
        .pd_fx           (pd_fx),
        .pd_fy           (pd_fy),
        .pd_pass         (pd_pass),
        .pd_last         (pd_last),
        .pd_error        (pd_error),
        .pd_stream       (pd_stream),
        .plan_idle       (plan_idle)
    );

    fmc_align #(.LANES(LANES)) u_align (
        .clk            (clk),
        .rst_n          (rst_n),
        .scan_en        (1'b0),
        .pd_valid       (pd_valid),
        .pd_ready       (pd_ready),
        .pd_chroma      (pd_chroma),
        .pd_wide        (pd_wide),
        .pd_tall        (pd_tall),
        .pd_offset      (pd_offset),
        .pd_left        (pd_left),
        .pd_span        (pd_span),
        .pd_slots       (pd_slots),
        .pd_first_slots (pd_first_slots),
        .pd_fx          (pd_fx),
        .pd_fy          (pd_fy),
        .pd_pass        (pd_pass),
        .pd_last        (pd_last),
        .pd_error       (pd_error),
        .pd_stream      (pd_stream),
        .rd_valid       (rd_valid),
        .rd_data        (rd_data),
        .filt_valid     (filt_valid),
        .step_valid     (step_valid),
        .step_samples   (step_samples),
        .step_index     (step_index),
        .step_chroma    (step_chroma),
        .step_wide      (step_wide),
        .step_fx        (step_fx),
        .step_fy        (step_fy),
        .step_emit      (step_emit),
        .step_end       (step_end),
        .step_pass      (step_pass),
        .step_last      (step_last),
        .step_error     (step_error),
        .step_stream    (step_stream)
    );

    fmc_interp #(.LANES(LANES)) u_interp (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (1'b0),
        .step_valid   (step_valid),
        .step_samples (step_samples),
        .step_index   (step_index),
        .step_chroma  (step_chroma),
        .step_wide    (step_wide),
        .step_fx      (step_fx),
        .step_fy      (step_fy),
        .step_emit    (step_emit),
        .step_end     (step_end),
        .step_pass    (step_pass),
        .step_last    (step_last),
        .step_error   (step_error),
        .step_stream  (step_stream),
        .beat_valid   (beat_valid),
        .beat_data    (beat_data),
        .beat_pass    (beat_pass),
        .beat_end     (beat_end),
        .beat_last    (beat_last),
        .beat_error   (beat_error),
        .beat_stream  (beat_stream)
    );

    fmc_avg u_avg (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .beat_valid  (beat_valid),
        .beat_data   (beat_data),
        .beat_pass   (beat_pass),
        .beat_end    (beat_end),
        .beat_last   (beat_last),
        .beat_error  (beat_error),
        .beat_stream (beat_stream),
        .pred_valid  (pred_valid),
        .pred_ready  (pred_ready),
        .pred_data   (pred_data),
        .pred_last   (pred_last),
        .pred_stream (pred_stream),
        .pred_error  (pred_error),
        .pix_credit  (pix_credit)
    );

    // Stub cache: lookup queue, then E1, E2 and E3 with no stall
    typedef struct packed {
        logic [31:4] addr;
        logic        word;
        logic        flat;
    } lookup_t;

    lookup_t lookups [$];
    lookup_t e1, e2, e3;
    logic    e1_valid, e2_valid, e3_valid;
    logic    issue;
    int      present_rate = 100;
    int      ready_rate = 100;
    logic [3:0] e1_history;

    // Ready is a register, so that the bench and the planner see one value
    always_ff @(posedge clk) begin
        lk_ready <= lookups.size() < 38 && $urandom_range(0, 99) < 95;
    end

    function automatic logic [63:0] store_word(lookup_t lookup);
        logic [63:0] word;
        logic [31:0] address, hash;
        if (lookup.flat) return 64'h8080_8080_8080_8080;
        for (int i = 0; i < 8; i++) begin
            address = {lookup.addr, 4'd0} + {28'd0, lookup.word, 3'd0} + 32'(i);
            hash = address * 32'h9E37_79B1;
            word[i*8 +: 8] = 8'((hash >> 24) ^ (hash >> 11));
        end
        return word;
    endfunction

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            e1_valid <= 1'b0;
            e2_valid <= 1'b0;
            e3_valid <= 1'b0;
            e1_history <= 4'd0;
        end else begin
            if (lk_valid && lk_ready) begin
                lookups.push_back('{addr: lk_addr, word: lk_word, flat: lk_flat});
            end
            issue = pix_credit && lookups.size() != 0 && $urandom_range(0, 99) < present_rate;
            e1_valid <= issue;
            if (issue) begin
                e1 <= lookups.pop_front();
            end
            e2_valid <= e1_valid;
            e2 <= e1;
            e3_valid <= e2_valid;
            e3 <= e2;
            e1_history <= {e1_history[2:0], e1_valid};
        end
    end

    assign rd_valid = e3_valid;
    assign rd_data  = store_word(e3);

    // Checks
    int errors = 0;
    int beats_seen = 0;
    int cycles = 0;

    always_ff @(posedge clk) begin
        if (rst_n) begin
            cycles <= cycles + 1;
            if (filt_valid != e1_history[2]) begin
                $display("ERROR: filt_valid %0d, E1 three cycles before %0d", filt_valid,
                         e1_history[2]);
                errors <= errors + 1;
            end
            if (pred_valid && pred_ready) begin
                if (expected.size() == 0) begin
                    $display("ERROR: unexpected beat %h", pred_data);
                    errors <= errors + 1;
                end else begin
                    logic [66:0] want;
                    int          number;
                    want = expected.pop_front();
                    number = expected_job.pop_front();
                    if (want != {pred_stream, pred_error, pred_last, pred_data}) begin
                        if (errors < 10) begin
                            $display("ERROR: beat %0d of job %0d (x0 %0d y0 %0d w16 %0d h16 %0d mv %0d,%0d pass %0d flat %0d)",
                                     beats_seen, number, jobs[number].x0, jobs[number].y0,
                                     jobs[number].w16, jobs[number].h16, jobs[number].mvx,
                                     jobs[number].mvy, jobs[number].pass, jobs[number].flat);
                            $display("       got %h last %0d stream %0d error %0d, want %h last %0d stream %0d error %0d",
                                     pred_data, pred_last, pred_stream, pred_error,
                                     want[63:0], want[64], want[66], want[65]);
                        end
                        errors <= errors + 1;
                    end
                end
                beats_seen <= beats_seen + 1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pred_ready <= 1'b0;
        end else begin
            pred_ready <= $urandom_range(0, 99) < ready_rate;
        end
    end

    // Phases of the run
    int total;

    initial begin
        repeat (5) @(posedge clk);
        rst_n = 1'b1;
        total = expected.size();

        // Full rate until the sweep is done, then stalls and back-pressure
        wait (beats_seen >= ((total < 256 * 48) ? total / 2 : 256 * 48));
        $display("fmc_pixel_tb: sweep done at cycle %0d", cycles);
        present_rate = 70;
        job_gap = 30;
        ready_rate = 60;
        wait (beats_seen >= total * 3 / 4);
        present_rate = 100;
        job_gap = 0;
        ready_rate = 20;
        fork
            wait (beats_seen >= total && plan_idle);
            begin
                repeat (400000) @(posedge clk);
                $display("ERROR: time-out with %0d of %0d beats", beats_seen, total);
                errors++;
            end
        join_any
        repeat (50) @(posedge clk);
        if (expected.size() != 0 || lookups.size() != 0) begin
            $display("ERROR: %0d beats and %0d lookups left over", expected.size(), lookups.size());
            errors++;
        end
        if (errors == 0 && model_errors == 0) begin
            $display("fmc_pixel_tb: %0d beats checked in %0d cycles", beats_seen, cycles);
            $display("UNIT PASS");
        end else begin
            $display("UNIT FAIL: %0d errors, %0d against the model", errors, model_errors);
        end
        $finish;
    end

endmodule
