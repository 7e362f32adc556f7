// Miss registers and AXI4 read master of the reference cache. The probe's
// hand-off is registered first and takes its miss register at the next edge.
// Each of the eight miss registers owns one ARID and sends its AR in
// allocation order. Returning beats are registered at the port, matched to
// their register by RID and wait in a two-beat buffer for the data macro of
// their way. A line is done once its second beat has been written, and a beat
// that no issued register waits for is dropped and counted.
module fmc_cache_miss (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        miss_valid,
    output logic        miss_ready,
    input  logic [31:4] miss_addr,
    input  logic [1:0]  miss_way,
    input  logic [7:0]  miss_set,
    output logic [2:0]  miss_id,
    output logic [7:0]  miss_busy,
    output logic [63:0] miss_busy_set,
    output logic [15:0] miss_busy_way,

    output logic        m_axi_arvalid,
    input  logic        m_axi_arready,
    output logic [31:0] m_axi_araddr,
    output logic [2:0]  m_axi_arid,
    output logic [7:0]  m_axi_arlen,
    output logic [2:0]  m_axi_arsize,
    output logic [1:0]  m_axi_arburst,
    output logic [3:0]  m_axi_arcache,
    output logic [2:0]  m_axi_arprot,
    input  logic        m_axi_rvalid,
    output logic        m_axi_rready,
    input  logic [63:0] m_axi_rdata,
    input  logic [2:0]  m_axi_rid,
    input  logic [1:0]  m_axi_rresp,
    input  logic        m_axi_rlast,

    output logic        fill_req,
    output logic [1:0]  fill_req_way,
    output logic        fill_full,
    input  logic        fill_grant,

    output logic        fill_wr_valid,
    output logic [1:0]  fill_wr_way,
    output logic [8:0]  fill_wr_addr,
    output logic [63:0] fill_wr_data,
    output logic        fill_done,
    output logic [2:0]  fill_id,

    output logic        stray_pulse,
    output logic        axi_error_pulse
);

    // Hand-off register. Its miss register counts as taken from the edge
    // that loads it, so the probe sees the same busy registers as if the
    // allocation had landed there. The register is also kept one-hot, which
    // keeps a decoder out of miss_ready and the busy outputs.
    logic        request_valid;
    logic [2:0]  request_id;
    logic [7:0]  request_hot;
    logic [27:0] request_addr;
    logic [7:0]  request_set;
    logic [1:0]  request_way;
    logic        request_clk;
    logic        accept;

    assign accept = miss_valid && miss_ready;

    fmc_clock_gate u_request_gate (
        .clk     (clk),
        .enable  (miss_valid),
        .scan_en (scan_en),
        .gclk    (request_clk)
    );

    always_ff @(posedge request_clk) begin
        request_id <= miss_id;
        request_addr <= miss_addr;
        request_set <= miss_set;
        request_way <= miss_way;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
            request_hot <= 8'd0;
        end else begin
            request_valid <= accept;
            request_hot <= accept ? (8'd1 << miss_id) : 8'd0;
        end
    end

    // Miss registers
    logic [7:0]  busy;
    logic [7:0]  issued;
    logic [7:0]  next_beat;
    logic [7:0]  taken;
    logic [27:0] line_addr [8];
    logic [7:0]  line_set [8];
    logic [1:0]  line_way [8];
    logic        alloc;

    assign alloc = request_valid;
    assign taken = busy | request_hot;
    assign miss_ready = (taken != 8'hff);

    always_comb begin
        miss_id = 3'd0;
        for (int m = 7; m >= 0; m--) begin
            if (!taken[m]) begin
                miss_id = 3'(m);
            end
        end
    end

    for (genvar m = 0; m < 8; m++) begin : g_miss
        logic entry_clk;

        fmc_clock_gate u_gate (
            .clk     (clk),
            .enable  (request_hot[m]),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        logic [27:0] addr_q;
        logic [7:0]  set_q;
        logic [1:0]  way_q;

        always_ff @(posedge entry_clk) begin
            addr_q <= request_addr;
            set_q <= request_set;
            way_q <= request_way;
        end

        assign line_addr[m] = addr_q;
        assign line_set[m] = set_q;
        assign line_way[m] = way_q;
        assign miss_busy_set[8 * m +: 8] = request_hot[m] ? request_set : line_set[m];
        assign miss_busy_way[2 * m +: 2] = request_hot[m] ? request_way : line_way[m];
    end

    assign miss_busy = taken;

    // AR order queue. A request that finds the queue empty and the AR
    // register free goes straight to the AR register, so the hand-off
    // register adds no cycle to the AR. The AR register picks its source by
    // the queue count alone, to keep arready off its data inputs.
    logic [2:0] ar_queue [8];
    logic [2:0] ar_head;
    logic [2:0] ar_tail;
    logic [3:0] ar_count;
    logic       ar_free;
    logic       ar_direct;
    logic       ar_push;
    logic       ar_pop;
    logic       ar_load;
    logic       ar_fire;

    assign ar_fire = m_axi_arvalid && m_axi_arready;
    assign ar_free = !m_axi_arvalid || m_axi_arready;
    assign ar_direct = alloc && (ar_count == 4'd0) && ar_free;
    assign ar_push = alloc && !ar_direct;
    assign ar_pop = (ar_count != 4'd0) && ar_free;
    assign ar_load = ar_pop || ar_direct;

    always_ff @(posedge clk) begin
        if (ar_push) begin
            ar_queue[ar_tail] <= request_id;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_head <= 3'd0;
            ar_tail <= 3'd0;
            ar_count <= 4'd0;
        end else begin
            if (ar_push) begin
                ar_tail <= ar_tail + 3'd1;
            end
            if (ar_pop) begin
                ar_head <= ar_head + 3'd1;
            end
            ar_count <= ar_count + 4'(ar_push) - 4'(ar_pop);
        end
    end

    // AR channel registers
    logic        ar_clk;
    logic [27:0] ar_line;

    fmc_clock_gate u_ar_gate (
        .clk     (clk),
        .enable  (ar_load),
        .scan_en (scan_en),
        .gclk    (ar_clk)
    );

    always_ff @(posedge ar_clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_line <= 28'd0;
            m_axi_arid <= 3'd0;
        end else if (ar_count == 4'd0) begin
            ar_line <= request_addr;
            m_axi_arid <= request_id;
        end else begin
            ar_line <= line_addr[ar_queue[ar_head]];
            m_axi_arid <= ar_queue[ar_head];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axi_arvalid <= 1'b0;
        end else if (ar_load) begin
            m_axi_arvalid <= 1'b1;
        end else if (m_axi_arready) begin
            m_axi_arvalid <= 1'b0;
        end
    end

    assign m_axi_araddr = {ar_line, 4'h0};
    assign m_axi_arlen = 8'd1;
    assign m_axi_arsize = 3'd3;
    assign m_axi_arburst = 2'b01;
    assign m_axi_arcache = 4'b0011;
    assign m_axi_arprot = 3'b000;

    // R port register
    logic        port_valid;
    logic [63:0] port_data;
    logic [2:0]  port_id;
    logic [1:0]  port_resp;
    logic        port_last;
    logic        port_clk;
    logic        beat_accept;

    assign beat_accept = m_axi_rvalid && m_axi_rready;

    fmc_clock_gate u_port_gate (
        .clk     (clk),
        .enable  (beat_accept),
        .scan_en (scan_en),
        .gclk    (port_clk)
    );

    always_ff @(posedge port_clk) begin
        port_data <= m_axi_rdata;
        port_id <= m_axi_rid;
        port_resp <= m_axi_rresp;
        port_last <= m_axi_rlast;
    end

    // Beat classification
    logic stray;
    logic push;
    logic leave;
    logic [1:0] buffer_count;

    assign stray = port_valid && !(busy[port_id] && issued[port_id]);
    assign push = port_valid && !stray && (buffer_count != 2'd2 || fill_grant);
    assign leave = stray || push;

    // Beat buffer
    logic [63:0] buffer_data [2];
    logic [2:0]  buffer_id [2];
    logic [7:0]  buffer_set [2];
    logic [1:0]  buffer_way [2];
    logic        buffer_beat [2];
    logic        buffer_head;
    logic        buffer_tail;

    for (genvar b = 0; b < 2; b++) begin : g_buffer
        logic entry_clk;

        fmc_clock_gate u_gate (
            .clk     (clk),
            .enable  (push && buffer_tail == 1'(b)),
            .scan_en (scan_en),
            .gclk    (entry_clk)
        );

        logic [63:0] data_q;
        logic [2:0]  id_q;
        logic [7:0]  set_q;
        logic [1:0]  way_q;
        logic        beat_q;

        always_ff @(posedge entry_clk) begin
            data_q <= port_data;
            id_q <= port_id;
            set_q <= line_set[port_id];
            way_q <= line_way[port_id];
            beat_q <= next_beat[port_id];
        end

        assign buffer_data[b] = data_q;
        assign buffer_id[b] = id_q;
        assign buffer_set[b] = set_q;
        assign buffer_way[b] = way_q;
        assign buffer_beat[b] = beat_q;
    end

    assign fill_req = (buffer_count != 2'd0);
    assign fill_req_way = buffer_way[buffer_head];
    assign fill_full = (buffer_count == 2'd2);

    // Fill write of the head beat, in the cycle of its grant
    assign fill_wr_valid = fill_grant;
    assign fill_wr_way = buffer_way[buffer_head];
    assign fill_wr_addr = {buffer_set[buffer_head], buffer_beat[buffer_head]};
    assign fill_wr_data = buffer_data[buffer_head];
    assign fill_done = fill_grant && buffer_beat[buffer_head];
    assign fill_id = buffer_id[buffer_head];

    // Port, buffer and miss state
    logic       port_valid_next;
    logic [1:0] buffer_count_next;

    assign port_valid_next = beat_accept || (port_valid && !leave);
    assign buffer_count_next = buffer_count + 2'(push) - 2'(fill_grant);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            buffer_count <= 2'd0;
            buffer_head <= 1'b0;
            buffer_tail <= 1'b0;
            m_axi_rready <= 1'b0;
            stray_pulse <= 1'b0;
            axi_error_pulse <= 1'b0;
        end else begin
            port_valid <= port_valid_next;
            buffer_count <= buffer_count_next;
            if (push) begin
                buffer_tail <= !buffer_tail;
            end
            if (fill_grant) begin
                buffer_head <= !buffer_head;
            end
            m_axi_rready <= !(port_valid_next && buffer_count_next == 2'd2);
            stray_pulse <= stray;
            axi_error_pulse <= leave && (port_resp != 2'b00);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 8'd0;
            issued <= 8'd0;
            next_beat <= 8'd0;
        end else begin
            for (int m = 0; m < 8; m++) begin
                if (request_hot[m]) begin
                    busy[m] <= 1'b1;
                    issued[m] <= 1'b0;
                    next_beat[m] <= 1'b0;
                end else begin
                    if (ar_fire && m_axi_arid == 3'(m)) begin
                        issued[m] <= 1'b1;
                    end
                    if (push && port_id == 3'(m)) begin
                        next_beat[m] <= !next_beat[m];
                    end
                    if (fill_done && fill_id == 3'(m)) begin
                        busy[m] <= 1'b0;
                        issued[m] <= 1'b0;
                    end
                end
            end
        end
    end

    // Assertions
    logic [3:0] outstanding;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 4'd0;
        end else begin
            outstanding <= outstanding + 4'(ar_fire) - 4'(fill_done);

            // One read per ID, so never more than eight outstanding
            ar_unique: assert (!ar_fire || (busy[m_axi_arid] && !issued[m_axi_arid]));
            eight_outstanding: assert (outstanding <= 4'd8);
            port_held: assert (!(beat_accept && port_valid && !leave));
            burst_last: assert (!push || port_last == next_beat[port_id]);
            fill_owned: assert (!fill_grant || busy[fill_id]);
            request_free: assert (!request_valid || (!busy[request_id] && request_hot == (8'd1 << request_id)));
        end
    end

endmodule
