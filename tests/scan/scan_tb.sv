// ============================================================================
// scan_tb.sv
// Shift test of every scan chain of a netlist
// ============================================================================
`timescale 1ns/1ps
`default_nettype none

module scan_tb;

    localparam int CHAINS   = 16;
    localparam int WINDOW   = 256;
    localparam int MAX_BITS = 4096;
    localparam int MIN_SEEN = 64;

    // ------------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------------
    // One line a chain: number, clock and length, as prepare.sh writes it.
    int    length      [CHAINS];
    string clock_name  [CHAINS];

    task automatic read_table();
        string path;
        int    handle, chain, flops, fields;
        string clock;
        bit    seen [CHAINS];

        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "scan_tb: no +chains=FILE");
        handle = $fopen(path, "r");
        if (handle == 0)
            $fatal(1, "scan_tb: cannot open %s", path);
        while (!$feof(handle)) begin
            fields = $fscanf(handle, "%d %s %d\n", chain, clock, flops);
            if (fields != 3)
                break;
            if (chain < 0 || chain >= CHAINS || flops < 1)
                $fatal(1, "scan_tb: bad line in %s: %0d %s %0d", path, chain, clock, flops);
            length[chain]     = flops;
            clock_name[chain] = clock;
            seen[chain]       = 1'b1;
        end
        $fclose(handle);
        foreach (seen[chain])
            if (!seen[chain])
                $fatal(1, "scan_tb: chain %0d missing from %s", chain, path);
    endtask

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------
    logic        core_clk = 1'b1;
    logic        axi_clk  = 1'b1;
    logic [15:0] scan_in  = '0;
    wire  [15:0] scan_out;

    wire         in_ready, out_valid;
    wire  [63:0] out_data;
    wire  [3:0]  out_symbol;
    wire  [9:0]  out_bin;
    wire         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
    wire  [1:0]  s_axi_bresp, s_axi_rresp;
    wire  [31:0] s_axi_rdata;

    charoite_cic dut (
        .core_clk      (core_clk),
        .core_rst_n    (1'b0),
        .axi_clk       (axi_clk),
        .axi_rst_n     (1'b0),
        .in_valid      (1'b0),
        .in_ready      (in_ready),
        .in_data       (64'd0),
        .in_symbol     (4'd0),
        .in_bin        (10'd0),
        .out_valid     (out_valid),
        .out_ready     (1'b0),
        .out_data      (out_data),
        .out_symbol    (out_symbol),
        .out_bin       (out_bin),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_awaddr  (12'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_araddr  (12'd0),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .strobe_frame  (1'b0),
        .strobe_slot   (1'b0),
        .scan_en       (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Both clocks at the scan_shift period, falling first at 5 ns and rising
    // together every 10 ns
    always #5 begin
        core_clk = ~core_clk;
        axi_clk  = ~axi_clk;
    end

    // ------------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------------
    // stimulus[c][j] is scan_in at rising edge j, and response[c][j] is
    // scan_out sampled just before it, so a chain of N flops must give
    // response[c][j] == stimulus[c][j - N].
    logic        stimulus [CHAINS][MAX_BITS];
    logic        response [CHAINS][MAX_BITS];
    logic [31:0] pattern  [CHAINS];
    int          edges;

    function automatic logic next_bit(int chain);
        logic [31:0] state = pattern[chain];
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[chain] = state;
        return state[0];
    endfunction

    task automatic shift();
        for (int chain = 0; chain < CHAINS; chain++)
            pattern[chain] = 32'h9E37_79B9 * (chain + 1);
        for (int j = 1; j <= edges + 1; j++) begin
            @(negedge core_clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                response[chain][j] = scan_out[chain];
                stimulus[chain][j] = next_bit(chain);
                scan_in[chain]     = stimulus[chain][j];
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------
    // Count of response bits of chain that match source shifted by lag,
    // or -1 at the first mismatch or unknown bit.
    function automatic int agreeing(int chain, int source, int lag, logic invert);
        int count = 0;
        for (int j = lag + 1; j <= edges + 1; j++) begin
            if (response[chain][j] !== (stimulus[source][j - lag] ^ invert))
                return -1;
            count++;
        end
        return count;
    endfunction

    // The source, lag and polarity that explain a failing chain's output
    function automatic string diagnose(int chain);
        int unknown = 0;
        for (int j = 1; j <= edges + 1; j++)
            if ($isunknown(response[chain][j]))
                unknown++;
        for (int source = 0; source < CHAINS; source++)
            for (int lag = 1; lag <= edges + 1 - MIN_SEEN; lag++)
                for (int invert = 0; invert < 2; invert++)
                    if (agreeing(chain, source, lag, invert[0]) >= MIN_SEEN)
                        return $sformatf("carries scan_in[%0d] after %0d edges, %s",
                                         source, lag, invert ? "inverted" : "true");
        return $sformatf("matches no input, %0d of %0d samples unknown", unknown, edges + 1);
    endfunction

    initial begin
        int longest, passed, failed, compared;

        longest = 0;
        passed  = 0;
        failed  = 0;
        read_table();
        foreach (length[chain])
            if (length[chain] > longest)
                longest = length[chain];
        edges = longest + WINDOW;
        if (edges + 2 > MAX_BITS)
            $fatal(1, "scan_tb: chains of %0d flops exceed the record", longest);

        shift();

        $display("chain  clock     length  compared  result");
        for (int chain = 0; chain < CHAINS; chain++) begin
            compared = agreeing(chain, chain, length[chain], 1'b0);
            if (compared >= WINDOW) begin
                passed++;
                $display("%5d  %8s  %6d  %8d  pass", chain, clock_name[chain], length[chain], compared);
            end else begin
                failed++;
                $display("%5d  %8s  %6d  %8s  FAIL, %s", chain, clock_name[chain], length[chain], "-",
                         diagnose(chain));
            end
        end

        $display("scan: %0d passed, %0d failed", passed, failed);
        if (failed != 0)
            $error("scan_tb: %0d of %0d chains failed", failed, CHAINS);
        $finish;
    end

endmodule

`default_nettype wire
