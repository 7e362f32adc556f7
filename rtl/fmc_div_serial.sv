// Restoring divider, one quotient bit a cycle
module fmc_div_serial #(
    parameter int DIVIDEND_WIDTH = 10,
    parameter int DIVISOR_WIDTH = 7
) (
    input  logic                      clk,
    input  logic                      rst_n,
    input  logic                      scan_en,
    input  logic                      start,
    input  logic [DIVIDEND_WIDTH-1:0] dividend,
    input  logic [DIVISOR_WIDTH-1:0]  divisor,
    output logic                      done,
    output logic [DIVIDEND_WIDTH-1:0] quotient
);

    localparam int COUNT_WIDTH = $clog2(DIVIDEND_WIDTH + 1);

    logic [DIVISOR_WIDTH-1:0] remainder;
    logic [DIVISOR_WIDTH-1:0] divisor_q;
    logic [COUNT_WIDTH-1:0] steps;
    logic [DIVISOR_WIDTH:0] partial;
    logic [DIVISOR_WIDTH+1:0] difference;
    logic fits;
    logic step_clk;
    logic busy;

    // Trial subtraction
    assign partial = {remainder, quotient[DIVIDEND_WIDTH-1]};
    assign difference = {1'b0, partial} - {2'b00, divisor_q};
    assign fits = ~difference[DIVISOR_WIDTH+1];

    // The quotient register first holds the dividend, which shifts out as
    // the quotient bits shift in.
    fmc_clock_gate u_step_gate (
        .clk     (clk),
        .enable  (start | busy),
        .scan_en (scan_en),
        .gclk    (step_clk)
    );

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= '0;
            divisor_q <= '0;
            quotient <= '0;
        end else if (start) begin
            remainder <= '0;
            divisor_q <= divisor;
            quotient <= dividend;
        end else begin
            remainder <= fits ? difference[DIVISOR_WIDTH-1:0] : partial[DIVISOR_WIDTH-1:0];
            quotient <= {quotient[DIVIDEND_WIDTH-2:0], fits};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steps <= '0;
            done <= 1'b0;
        end else begin
            done <= busy & (steps == COUNT_WIDTH'(1));
            if (start) begin
                steps <= COUNT_WIDTH'(DIVIDEND_WIDTH);
            end else if (busy) begin
                steps <= steps - COUNT_WIDTH'(1);
            end
        end
    end

    assign busy = (steps != '0);

endmodule
