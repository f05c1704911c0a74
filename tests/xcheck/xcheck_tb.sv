// ============================================================================
// xcheck_tb.sv
// Unknown control outputs after reset, from X
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

module xcheck_tb;

    localparam int RESET_CYCLES = 8;
    localparam int IDLE_CYCLES  = 200;
    localparam int TAIL_CYCLES  = 300;
    localparam int AXI_LIMIT    = 100;
    localparam int REPORT_LIMIT = 8;

    localparam logic [1:0] OKAY   = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    logic        core_clk      = 1'b0;
    logic        axi_clk       = 1'b0;
    logic        core_rst_n    = 1'b0;
    logic        axi_rst_n     = 1'b0;
    logic        s_axi_awvalid = 1'b0;
    logic [11:0] s_axi_awaddr  = '0;
    logic        s_axi_wvalid  = 1'b0;
    logic [31:0] s_axi_wdata   = '0;
    logic [3:0]  s_axi_wstrb   = '0;
    logic        s_axi_bready  = 1'b0;
    logic        s_axi_arvalid = 1'b0;
    logic [11:0] s_axi_araddr  = '0;
    logic        s_axi_rready  = 1'b0;

    wire         in_ready, out_valid;
    wire  [63:0] out_data;
    wire  [3:0]  out_symbol;
    wire  [9:0]  out_bin;
    wire         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
    wire  [1:0]  s_axi_bresp, s_axi_rresp;
    wire  [31:0] s_axi_rdata;
    wire  [15:0] scan_out;

    charoite_cic dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .in_valid      (1'b0),
        .in_ready      (in_ready),
        .in_data       (64'd0),
        .in_symbol     (4'd0),
        .in_bin        (10'd0),
        .out_valid     (out_valid),
        .out_ready     (1'b1),
        .out_data      (out_data),
        .out_symbol    (out_symbol),
        .out_bin       (out_bin),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .strobe_frame  (1'b0),
        .strobe_slot   (1'b0),
        .scan_en       (1'b0),
        .scan_in       (16'd0),
        .scan_out      (scan_out)
    );

    // core_clk at 2 ns and axi_clk at 4 ns, rising edges aligned
    always #1 begin
        core_clk = ~core_clk;
        if (core_clk)
            axi_clk = ~axi_clk;
    end

    // ------------------------------------------------------------------------
    // Monitor
    // ------------------------------------------------------------------------
    // Sampled at every falling edge of core_clk once both resets are high.
    localparam int OUTPUTS = 7;
    localparam string NAMES [OUTPUTS] = '{"in_ready", "out_valid", "s_axi_awready", "s_axi_wready",
                                          "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};

    wire  [OUTPUTS-1:0] control = {s_axi_rvalid, s_axi_arready, s_axi_bvalid, s_axi_wready,
                                   s_axi_awready, out_valid, in_ready};
    bit                 released;
    int                 cycle;
    int                 unknown      [OUTPUTS];
    int                 first_cycle  [OUTPUTS];
    int                 response_faults;
    int                 reports;
    int                 known_cycle = -1;
    int                 reset_cycle;

    always @(negedge core_clk) begin
        if (!released) begin
            reset_cycle++;
            if (known_cycle < 0 && !$isunknown(control))
                known_cycle = reset_cycle;
        end else begin
            cycle++;
            for (int index = 0; index < OUTPUTS; index++) begin
                if ($isunknown(control[index])) begin
                    if (unknown[index] == 0)
                        first_cycle[index] = cycle;
                    unknown[index]++;
                    if (reports < REPORT_LIMIT) begin
                        reports++;
                        $display("cycle %0d: %s is %b", cycle, NAMES[index], control[index]);
                    end
                end
            end
            if ((s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp))
                || (s_axi_rvalid === 1'b1 && $isunknown({s_axi_rresp, s_axi_rdata}))) begin
                response_faults++;
                if (reports < REPORT_LIMIT) begin
                    reports++;
                    $display("cycle %0d: response unknown (bresp %b, rresp %b, rdata %h)",
                             cycle, s_axi_bresp, s_axi_rresp, s_axi_rdata);
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // AXI4-Lite master
    // ------------------------------------------------------------------------
    // Valid and ready are looked at on falling edges of axi_clk, where they
    // hold the values that the next rising edge takes.
    int access_faults;

    task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobes,
                             input logic [1:0] expected);
        bit         address_taken, data_taken, answered;
        logic [1:0] response;

        @(negedge axi_clk);
        s_axi_awvalid = 1'b1;
        s_axi_awaddr  = address;
        s_axi_wvalid  = 1'b1;
        s_axi_wdata   = data;
        s_axi_wstrb   = strobes;
        repeat (AXI_LIMIT) begin
            address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
            data_taken    = s_axi_wvalid && s_axi_wready === 1'b1;
            @(negedge axi_clk);
            if (address_taken) s_axi_awvalid = 1'b0;
            if (data_taken)    s_axi_wvalid  = 1'b0;
            if (!s_axi_awvalid && !s_axi_wvalid) break;
        end

        s_axi_bready = 1'b1;
        answered     = 1'b0;
        if (!s_axi_awvalid && !s_axi_wvalid) begin
            repeat (AXI_LIMIT) begin
                answered = s_axi_bvalid === 1'b1;
                response = s_axi_bresp;
                @(negedge axi_clk);
                if (answered) break;
            end
        end
        s_axi_bready  = 1'b0;
        s_axi_awvalid = 1'b0;
        s_axi_wvalid  = 1'b0;

        if (!answered) begin
            access_faults++;
            $display("write 0x%03h: no response", address);
        end else if (response !== expected) begin
            access_faults++;
            $display("write 0x%03h: bresp %b, expected %b", address, response, expected);
        end else
            $display("write 0x%03h = 0x%08h, bresp %b", address, data, response);
    endtask

    task automatic axi_read(input logic [11:0] address, input logic [1:0] expected_response,
                            input logic [31:0] expected_data);
        bit          taken, answered;
        logic [1:0]  response;
        logic [31:0] data;

        @(negedge axi_clk);
        s_axi_arvalid = 1'b1;
        s_axi_araddr  = address;
        repeat (AXI_LIMIT) begin
            taken = s_axi_arready === 1'b1;
            @(negedge axi_clk);
            if (taken) break;
        end
        s_axi_arvalid = 1'b0;

        s_axi_rready = 1'b1;
        answered     = 1'b0;
        if (taken) begin
            repeat (AXI_LIMIT) begin
                answered = s_axi_rvalid === 1'b1;
                response = s_axi_rresp;
                data     = s_axi_rdata;
                @(negedge axi_clk);
                if (answered) break;
            end
        end
        s_axi_rready = 1'b0;

        if (!answered) begin
            access_faults++;
            $display("read  0x%03h: no response", address);
        end else if (response !== expected_response || data !== expected_data) begin
            access_faults++;
            $display("read  0x%03h: rresp %b, rdata %h, expected %b, %h", address, response, data,
                     expected_response, expected_data);
        end else
            $display("read  0x%03h = 0x%08h, rresp %b", address, data, response);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------
    initial begin
        int passed, failed;

        repeat (RESET_CYCLES) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        axi_rst_n  = 1'b1;
        released   = 1'b1;

        repeat (IDLE_CYCLES) @(posedge core_clk);
        axi_read (12'h000, OKAY,   32'h0000_0020);
        axi_write(12'h004, 32'h0155_00AB, 4'hF, OKAY);
        axi_read (12'h004, OKAY,   32'h0155_00AB);
        axi_write(12'h100, 32'h0000_0001, 4'hF, SLVERR);
        axi_write(12'h00C, 32'h0000_1234, 4'h3, SLVERR);
        axi_read (12'h01C, OKAY,   32'h0000_0000);
        axi_read (12'h200, SLVERR, 32'h0000_0000);
        repeat (TAIL_CYCLES) @(posedge core_clk);
        @(negedge core_clk);

        passed = 0;
        failed = 0;
        $display("output         checked  unknown  first");
        for (int index = 0; index < OUTPUTS; index++) begin
            if (unknown[index] == 0) begin
                passed++;
                $display("%13s  %7d  %7d  -", NAMES[index], cycle, 0);
            end else begin
                failed++;
                $display("%13s  %7d  %7d  %0d", NAMES[index], cycle, unknown[index], first_cycle[index]);
            end
        end
        if (known_cycle < 0)
            $display("control outputs not all known during reset");
        else
            $display("control outputs known from reset cycle %0d of %0d", known_cycle, reset_cycle);
        $display("unknown responses %0d, failed accesses %0d", response_faults, access_faults);
        if (response_faults == 0 && access_faults == 0)
            passed++;
        else
            failed++;
        $display("xcheck: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $error("xcheck_tb: unknown control outputs or failed accesses");
        $finish;
    end

endmodule

`default_nettype wire
