// ============================================================================
// cic_ring.v
// Bank arbitration and read return of the symbol ring
// ============================================================================
`default_nettype none

module cic_ring (
    input  wire         clk,
    input  wire         reset,

    // Canceller write-back, never refused
    input  wire         cancel_write_valid,
    input  wire [9:0]   cancel_write_word,
    input  wire [127:0] cancel_write_data,

    // Input writer
    input  wire         write_valid,
    input  wire [9:0]   write_word,
    input  wire [127:0] write_data,
    output wire         write_grant,

    // Drain reads
    input  wire         drain_read_valid,
    input  wire [9:0]   drain_read_word,
    output wire         drain_read_grant,
    output wire         drain_data_valid,
    output wire [127:0] drain_data,

    // Canceller reads
    input  wire         cancel_read_valid,
    input  wire [9:0]   cancel_read_word,
    output wire         cancel_read_grant,
    output wire         cancel_data_valid,
    output wire [127:0] cancel_data,

    // Banks
    output reg  [3:0]   bank_valid,
    output reg  [3:0]   bank_write,
    output reg  [31:0]  bank_address,
    output reg  [511:0] bank_write_data,
    input  wire [511:0] bank_read_data
);

    // ------------------------------------------------------------------------
    // Grants: write-back, input writer, drain, canceller read
    // ------------------------------------------------------------------------

    wire [1:0] cancel_write_bank = cancel_write_word[1:0];
    wire [1:0] write_bank        = write_word[1:0];
    wire [1:0] drain_bank        = drain_read_word[1:0];
    wire [1:0] cancel_read_bank  = cancel_read_word[1:0];

    wire write_blocked       = cancel_write_valid & (cancel_write_bank == write_bank);
    wire drain_blocked       = (cancel_write_valid & (cancel_write_bank == drain_bank)) |
                               (write_valid & (write_bank == drain_bank));
    wire cancel_read_blocked = (cancel_write_valid & (cancel_write_bank == cancel_read_bank)) |
                               (write_valid & (write_bank == cancel_read_bank)) |
                               (drain_read_valid & (drain_bank == cancel_read_bank));

    assign write_grant       = write_valid & ~write_blocked;
    assign drain_read_grant  = drain_read_valid & ~drain_blocked;
    assign cancel_read_grant = cancel_read_valid & ~cancel_read_blocked;

    // ------------------------------------------------------------------------
    // Bank requests
    // ------------------------------------------------------------------------

    integer b;

    always @(*) begin
        for (b = 0; b < 4; b = b + 1) begin
            bank_valid[b]                  = 1'b0;
            bank_write[b]                  = 1'b0;
            bank_address[8*b +: 8]         = cancel_read_word[9:2];
            bank_write_data[128*b +: 128]  = write_data;
            if (cancel_write_valid && cancel_write_bank == b[1:0]) begin
                bank_valid[b]                 = 1'b1;
                bank_write[b]                 = 1'b1;
                bank_address[8*b +: 8]        = cancel_write_word[9:2];
                bank_write_data[128*b +: 128] = cancel_write_data;
            end else if (write_valid && write_bank == b[1:0]) begin
                bank_valid[b]                 = 1'b1;
                bank_write[b]                 = 1'b1;
                bank_address[8*b +: 8]        = write_word[9:2];
            end else if (drain_read_valid && drain_bank == b[1:0]) begin
                bank_valid[b]                 = 1'b1;
                bank_address[8*b +: 8]        = drain_read_word[9:2];
            end else if (cancel_read_valid && cancel_read_bank == b[1:0]) begin
                bank_valid[b]                 = 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read return, three cycles after the grant
    // ------------------------------------------------------------------------

    reg  [2:0] drain_pipe;
    reg  [2:0] cancel_pipe;
    reg  [1:0] drain_pipe_bank  [0:2];
    reg  [1:0] cancel_pipe_bank [0:2];

    always @(posedge clk) begin
        if (reset) begin
            drain_pipe  <= 3'b000;
            cancel_pipe <= 3'b000;
        end else begin
            drain_pipe  <= {drain_pipe[1:0], drain_read_grant};
            cancel_pipe <= {cancel_pipe[1:0], cancel_read_grant};
        end
    end

    always @(posedge clk) begin
        drain_pipe_bank[0]  <= drain_bank;
        drain_pipe_bank[1]  <= drain_pipe_bank[0];
        drain_pipe_bank[2]  <= drain_pipe_bank[1];
        cancel_pipe_bank[0] <= cancel_read_bank;
        cancel_pipe_bank[1] <= cancel_pipe_bank[0];
        cancel_pipe_bank[2] <= cancel_pipe_bank[1];
    end

    assign drain_data_valid  = drain_pipe[2];
    assign drain_data        = bank_read_data[128*drain_pipe_bank[2] +: 128];
    assign cancel_data_valid = cancel_pipe[2];
    assign cancel_data       = bank_read_data[128*cancel_pipe_bank[2] +: 128];

endmodule

`default_nettype wire
