`timescale 1ns/1ps

module mud_xcheck_tb;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        ring_clk = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        corr_valid = 1'b0;
    logic [47:0] corr_data = '0;
    logic        corr_last = 1'b0;
    logic [3:0]  corr_carrier = '0;
    logic [7:0]  corr_slot = '0;
    logic        corr_ready;
    logic        mf_valid = 1'b0;
    logic [47:0] mf_data = '0;
    logic        mf_last = 1'b0;
    logic [3:0]  mf_carrier = '0;
    logic [7:0]  mf_slot = '0;
    logic        mf_field = 1'b0;
    logic        mf_ready;
    logic        soft_valid;
    logic [63:0] soft_data;
    logic        soft_last;
    logic [3:0]  soft_carrier;
    logic        soft_field;
    logic        soft_ready = 1'b1;
    logic [7:0]  ring_in_data = '0;
    logic        ring_in_frame = 1'b0;
    logic [7:0]  ring_out_data;
    logic        ring_out_frame;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [8:0]  scan_in = '0;
    logic [8:0]  scan_out;

    mud dut (.*);

    always #6.1035 clk = !clk;

    initial begin
        #17.3;
        forever #25.0 ring_clk = !ring_clk;
    end

    // RESETS
    // XCHECK_NO_CORE_RESET leaves the core reset unapplied, to see the check fail.
    initial begin
`ifdef XCHECK_NO_CORE_RESET
        rst_n = 1'b1;
`endif
        #450.0;
        rst_n = 1'b1;
        ring_rst_n = 1'b1;
    end

    // CONTROL OUTPUTS
    int unknown_count = 0;

    task automatic check_outputs(string domain);
        // Each output is tested alone, because Icarus reports a concatenation of known values as unknown.
        if ($isunknown(corr_ready) || $isunknown(mf_ready) || $isunknown(soft_valid) || $isunknown(soft_last)
            || $isunknown(ring_out_frame) || $isunknown(scan_out)) begin
            unknown_count++;
            if (unknown_count <= 10)
                $display("%0t %s: corr_ready %b mf_ready %b soft_valid %b soft_last %b ring_out_frame %b scan_out %b",
                         $time, domain, corr_ready, mf_ready, soft_valid, soft_last, ring_out_frame, scan_out);
        end
    endtask

    initial begin
        #500.0;
        repeat (400) begin
            @(negedge clk);
            check_outputs("clk");
        end
    end

    initial begin
        #500.0;
        repeat (100) begin
            @(negedge ring_clk);
            check_outputs("ring_clk");
        end
    end

    // A ring read of threshold in the middle of the window exercises the node.
    initial begin
        #1500.0;
        @(posedge ring_clk);
        ring_in_frame <= 1'b1;
        ring_in_data <= 8'h00;
        @(posedge ring_clk);
        ring_in_data <= 8'h11;
        @(posedge ring_clk);
        ring_in_data <= 8'h00;
        @(posedge ring_clk);
        ring_in_frame <= 1'b0;
    end

    initial begin
        #5600.0;
        $display("at the end: corr_ready %b mf_ready %b soft_valid %b ring_out_frame %b",
                 corr_ready, mf_ready, soft_valid, ring_out_frame);
        if (unknown_count == 0) begin
            $display("XCHECK PASS");
            $finish;
        end
        $display("XCHECK FAIL: %0d samples with an unknown control output", unknown_count);
        $fatal(1);
    end

endmodule
