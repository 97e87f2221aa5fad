module reset_copy (
    input  logic clk,
    input  logic rst_in,
    output logic rst
);

    // Instantiated as a primitive because opt_merge folds identical inferred
    // registers into one, keep attribute or not, and the copies exist only to
    // be separate drivers. flow/check_reset_copies.py finds them by the
    // attribute on the net.
    (* reset_copy, keep *) logic copy_q;

    FD1S3AY #(.GSR("DISABLED")) copy_register (.D(rst_in), .CK(clk), .Q(copy_q));

    assign rst = copy_q;

endmodule
