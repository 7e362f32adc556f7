// Reset synchroniser: asynchronous assert, synchronous release
module fmc_reset_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic scan_mode,
    output logic rst_sync_n
);

    logic [1:0] sync_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sync_q <= 2'b00;
        end else begin
            sync_q <= {sync_q[0], 1'b1};
        end
    end

    // In scan mode the tester drives every flop's reset straight from the port.
    assign rst_sync_n = scan_mode ? rst_n : sync_q[1];

endmodule
