// Every common-primitive variant of the first-cycle tests in one binary.
`timescale 1ns/1ps
module primitives_first_cycle;

    fifo_first_cycle #(.WIDTH(34), .DEPTH_LOG2(9), .BENCH("fifo_34_9")) fifo_34_9 ();
    fifo_first_cycle #(.WIDTH(36), .DEPTH_LOG2(9), .BENCH("fifo_36_9")) fifo_36_9 ();
    fifo_first_cycle #(.WIDTH(64), .DEPTH_LOG2(4), .BENCH("fifo_64_4")) fifo_64_4 ();
    fifo_first_cycle #(.WIDTH(4), .DEPTH_LOG2(4), .BENCH("fifo_4_4")) fifo_4_4 ();
    handshake_first_cycle #(.WIDTH(25), .BENCH("handshake_25")) handshake_25 ();
    snapshot_first_cycle #(.COUNT(1), .BENCH("snapshot_1")) snapshot_1 ();
    snapshot_first_cycle #(.COUNT(3), .BENCH("snapshot_3")) snapshot_3 ();
    level_first_cycle #(.BENCH("level")) level ();

    // A bench name that matches no variant must not pass quietly.
    initial begin
        #1ns;
        if (!(fifo_34_9.selected || fifo_36_9.selected || fifo_64_4.selected || fifo_4_4.selected || handshake_25.selected
              || snapshot_1.selected || snapshot_3.selected || level.selected))
            $fatal(1, "FAIL no testbench for this +bench");
    end

endmodule
