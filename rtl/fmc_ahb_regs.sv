// AHB-Lite register slave on hclk. A write is pushed into the crossing FIFO in
// its data phase and gets OKAY at once unless the FIFO is full or recovering.
// A read toggles rd_req and waits until the core toggles rd_ack back. While the
// core is in reset every access gets the two-cycle ERROR response.
module fmc_ahb_regs (
    input  logic        hclk,
    input  logic        hresetn,

    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    /* verilator lint_off UNUSEDSIGNAL */
    // SEQ is served like NONSEQ, and bursts and protection are not decoded
    input  logic [1:0]  ahb_htrans,
    input  logic [2:0]  ahb_hburst,
    input  logic [3:0]  ahb_hprot,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_hresp,
    output logic        ahb_irq,

    output logic        wr_push,
    output logic [43:0] wr_data,
    input  logic        wr_full,
    input  logic        x_clear,
    input  logic        x_peer_rst,

    output logic        rd_req,
    output logic [11:0] rd_addr,
    input  logic        rd_ack,
    input  logic [31:0] rd_data,

    input  logic        irq_level,
    input  logic        scan_en
);

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_WRITE,
        PHASE_READ_REQUEST,
        PHASE_READ_WAIT,
        PHASE_READ_DONE,
        PHASE_ERROR_FIRST,
        PHASE_ERROR_SECOND
    } phase_t;

    phase_t phase;
    phase_t phase_next;
    logic [11:0] data_addr;
    logic address_valid;
    logic access_bad;

    // Address phase
    assign address_valid = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign access_bad = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            data_addr <= 12'd0;
        end else if (address_valid) begin
            data_addr <= ahb_haddr;
        end
    end

    // Data phase
    always_comb begin
        phase_next = phase;
        case (phase)
            PHASE_WRITE: begin
                if (x_peer_rst) begin
                    phase_next = PHASE_ERROR_FIRST;
                end else if (!wr_full) begin
                    phase_next = PHASE_IDLE;
                end
            end
            PHASE_READ_REQUEST: begin
                if (x_peer_rst) begin
                    phase_next = PHASE_ERROR_FIRST;
                end else if (!x_clear) begin
                    phase_next = PHASE_READ_WAIT;
                end
            end
            PHASE_READ_WAIT: begin
                if (x_peer_rst) begin
                    phase_next = PHASE_ERROR_FIRST;
                end else if (rd_ack == rd_req) begin
                    phase_next = PHASE_READ_DONE;
                end
            end
            PHASE_ERROR_FIRST: begin
                phase_next = PHASE_ERROR_SECOND;
            end
            default: begin
                phase_next = PHASE_IDLE;
            end
        endcase

        // A new address phase is sampled only in a cycle with hready high.
        if (ahb_hready && phase_next == PHASE_IDLE) begin
            if (address_valid) begin
                if (x_peer_rst || access_bad) begin
                    phase_next = PHASE_ERROR_FIRST;
                end else if (ahb_hwrite) begin
                    phase_next = PHASE_WRITE;
                end else begin
                    phase_next = PHASE_READ_REQUEST;
                end
            end
        end
    end

    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            phase <= PHASE_IDLE;
        end else begin
            phase <= phase_next;
        end
    end

    // Response
    always_comb begin
        case (phase)
            PHASE_WRITE:        ahb_hreadyout = ~wr_full;
            PHASE_READ_REQUEST: ahb_hreadyout = 1'b0;
            PHASE_READ_WAIT:    ahb_hreadyout = 1'b0;
            PHASE_ERROR_FIRST:  ahb_hreadyout = 1'b0;
            default:            ahb_hreadyout = 1'b1;
        endcase
    end

    assign ahb_hresp = (phase == PHASE_ERROR_FIRST) | (phase == PHASE_ERROR_SECOND);

    // Write push
    assign wr_push = (phase == PHASE_WRITE) & ~wr_full;
    assign wr_data = {data_addr, ahb_hwdata};

    // Read handshake
    always_ff @(posedge hclk or negedge hresetn) begin
        if (!hresetn) begin
            rd_req <= 1'b0;
        end else if (x_clear) begin
            rd_req <= 1'b0;
        end else if (phase == PHASE_READ_REQUEST) begin
            rd_req <= ~rd_req;
        end
    end

    assign rd_addr = data_addr;

    // The core loads rd_data at the edge that toggles rd_ack and never resets
    // it, so it is stable here from the acknowledge on, even across a core
    // reset.
    logic read_capture;
    logic read_clk;

    assign read_capture = (phase == PHASE_READ_WAIT) & ~x_peer_rst & (rd_ack == rd_req);

    fmc_clock_gate u_read_gate (
        .clk     (hclk),
        .enable  (read_capture),
        .scan_en (scan_en),
        .gclk    (read_clk)
    );

    always_ff @(posedge read_clk or negedge hresetn) begin
        if (!hresetn) begin
            ahb_hrdata <= 32'd0;
        end else begin
            ahb_hrdata <= rd_data;
        end
    end

    // Interrupt
    fmc_sync #(.STAGES(2), .RESET_VALUE(1'b0)) u_irq_sync (
        .clk   (hclk),
        .rst_n (hresetn),
        .d     (irq_level),
        .q     (ahb_irq)
    );

endmodule
