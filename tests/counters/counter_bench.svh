// Counter bench common parts

    int errors = 0;

    always #0.5 clk = !clk;

    // Compare a counter with its expected value
    task automatic check_counter(input string name, input logic [15:0] value, input logic [15:0] expected,
                                 input string when);
        if (value !== expected) begin
            errors++;
            $display("FAIL: %s is %0d %s, expected %0d", name, value, when, expected);
        end else begin
            $display("%s %0d %s", name, value, when);
        end
    endtask

    // Print the verdict and stop
    task automatic finish_bench();
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $display("FAIL: %0d errors", errors);
        end
        $finish;
    endtask

    // Stop a bench that hangs
    initial begin
        #(WATCHDOG);
        $display("FAIL: watchdog expired");
        $finish;
    end
