// AHB-Lite master of the register port, one transfer at a time
module fmc_tb_ahb_master (
    input  logic        hclk,
    input  logic        hresetn,

    output logic        hsel,
    output logic [11:0] haddr,
    output logic [1:0]  htrans,
    output logic        hwrite,
    output logic [2:0]  hsize,
    output logic [2:0]  hburst,
    output logic [3:0]  hprot,
    output logic [31:0] hwdata,
    input  logic        hready,
    input  logic [31:0] hrdata,
    input  logic        hresp,

    output int          transfers,
    output logic        failed
);

    localparam logic [1:0] HTRANS_IDLE   = 2'b00;
    localparam logic [1:0] HTRANS_NONSEQ = 2'b10;

    // Transfers that wait longer than this are taken as a hang. A COMMIT
    // written while another is pending, and every write after it, can wait
    // for a whole picture, so the bound is generous.
    localparam int WAIT_LIMIT = 400000;

    initial begin
        hsel      = 1'b0;
        haddr     = '0;
        htrans    = HTRANS_IDLE;
        hwrite    = 1'b0;
        hsize     = 3'd2;
        hburst    = 3'd0;
        hprot     = 4'b0011;
        hwdata    = '0;
        transfers = 0;
        failed    = 1'b0;
    end

    task automatic fail(input string message);
        if (!failed) begin
            $display("BENCH FAIL ahb: %s", message);
        end
        failed = 1'b1;
        $finish;
    endtask

    // Inputs of the design change 1 ns after an edge. Verilator runs a resumed
    // initial process before the design's flip-flops, so a change at the edge
    // itself would be taken in the same edge.
    localparam realtime DRIVE_DELAY = 1.0;

    task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] read_data, output logic response,
                            output int wait_states);
        logic error_first;

        #DRIVE_DELAY;
        hsel   = 1'b1;
        haddr  = address;
        htrans = HTRANS_NONSEQ;
        hwrite = write;
        hsize  = size;
        hburst = 3'd0;

        do begin
            @(posedge hclk);
        end while (!hready);

        #DRIVE_DELAY;
        hsel   = 1'b0;
        htrans = HTRANS_IDLE;
        hwrite = 1'b0;
        hwdata = write ? data : 32'h0;

        wait_states = 0;
        error_first = 1'b0;
        forever begin
            @(posedge hclk);
            if (hready) begin
                break;
            end
            error_first = hresp;
            wait_states++;
            if (wait_states > WAIT_LIMIT) begin
                fail($sformatf("transfer to %h held for %0d wait states", address, wait_states));
            end
        end

        response  = hresp;
        read_data = hrdata;
        transfers++;

        // two-cycle ERROR response
        if (response && !error_first) begin
            fail($sformatf("ERROR to %h without its first cycle (hresp 1, hreadyout 0)", address));
        end
    endtask

    task automatic write_word(input logic [11:0] address, input logic [31:0] data, output logic response,
                              output int wait_states);
        logic [31:0] unused;
        transfer(1'b1, address, data, 3'd2, unused, response, wait_states);
    endtask

    task automatic read_word(input logic [11:0] address, output logic [31:0] data, output logic response,
                             output int wait_states);
        transfer(1'b0, address, 32'h0, 3'd2, data, response, wait_states);
    endtask

endmodule
