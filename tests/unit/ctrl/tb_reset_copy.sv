module tb_reset_copy;

    logic clk = 1'b0;
    always #5556 clk = !clk;

    logic       hold = 1'b1;
    logic       root;
    logic [3:0] copies;

    reset_sync domain_reset (.clk, .rst_async(hold), .rst(root));

    for (genvar i = 0; i < 4; i++) begin : unit
        reset_copy copy (.clk, .rst_in(root), .rst(copies[i]));
    end

    task automatic check(string name, logic ok);
        $display("%s %s", ok ? "pass" : "FAIL", name);
    endtask

    int edges, root_edge, copy_edge;

    initial begin
        #1;
        check("copies power up set", copies === 4'hF);
        repeat (5) @(posedge clk);

        // release: root on the third edge after the hold falls, copies on the fourth
        #1000 hold = 1'b0;
        edges = 0;
        root_edge = 0;
        copy_edge = 0;
        while (edges < 8) begin
            @(posedge clk);
            edges++;
            #1;
            if (!root && root_edge == 0) root_edge = edges;
            if (copies == 4'h0 && copy_edge == 0) copy_edge = edges;
            if (copies != 4'h0 && copies != 4'hF) check("copies move together", 1'b0);
        end
        check("root released on the third edge", root_edge == 3);
        check("copies released on the fourth edge", copy_edge == 4);

        // assertion: root at once, copies on the next edge
        #2000 hold = 1'b1;
        #1;
        check("root asserted without an edge", root === 1'b1);
        check("copies wait for an edge", copies === 4'h0);
        @(posedge clk);
        #1;
        check("copies asserted on the next edge", copies === 4'hF);

        // a pulse of the hold shorter than a clock period still reaches every copy
        hold = 1'b0;
        repeat (6) @(posedge clk);
        #100 hold = 1'b1;
        #300 hold = 1'b0;
        @(posedge clk);
        #1;
        check("short hold pulse reaches the copies", copies === 4'hF);
        repeat (2) @(posedge clk);
        #1;
        check("copies stay set until the root releases", copies === 4'hF);
        @(posedge clk);
        #1;
        check("copies released after a short pulse", copies === 4'h0);
        $display("done");
        $finish;
    end

endmodule
