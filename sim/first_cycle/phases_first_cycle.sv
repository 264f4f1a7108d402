// Phase sweeps of the common crossings, one variant per instance shape, in one binary.
`timescale 1ns/1ps
module phases_first_cycle;

    fifo_phases #(.WIDTH(34), .DEPTH_LOG2(9), .BENCH("fifo_34_9")) fifo_34_9 ();
    fifo_phases #(.WIDTH(36), .DEPTH_LOG2(9), .BENCH("fifo_36_9")) fifo_36_9 ();
    fifo_phases #(.WIDTH(64), .DEPTH_LOG2(4), .BENCH("fifo_64_4")) fifo_64_4 ();
    fifo_phases #(.WIDTH(4), .DEPTH_LOG2(4), .BENCH("fifo_4_4")) fifo_4_4 ();
    handshake_phases #(.WIDTH(25), .BENCH("handshake_25")) handshake_25 ();

    initial begin
        #1ns;
        if (!(fifo_34_9.selected || fifo_36_9.selected || fifo_64_4.selected || fifo_4_4.selected || handshake_25.selected))
            $fatal(1, "FAIL no testbench for this +bench");
    end

endmodule
