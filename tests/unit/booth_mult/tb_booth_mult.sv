// Booth multiplier unit bench

module tb_booth_mult;

  logic [7:0]  a8;
  logic [7:0]  b8;
  logic [7:0]  p8;
  logic [9:0]  a10;
  logic [9:0]  b10;
  logic [9:0]  p10;
  logic [11:0] a12;
  logic [11:0] b12;
  logic [11:0] p12;

  booth_mult #(.WIDTH(8))  u_mult8  (.a(a8),  .b(b8),  .product(p8));
  booth_mult #(.WIDTH(10)) u_mult10 (.a(a10), .b(b10), .product(p10));
  booth_mult #(.WIDTH(12)) u_mult12 (.a(a12), .b(b12), .product(p12));

  initial begin
    string in_path;
    string out_path;
    int    in_file;
    int    out_file;
    int    width;
    int    a;
    int    b;
    int    result;
    int    count;

    if (!$value$plusargs("vectors=%s", in_path) || !$value$plusargs("results=%s", out_path)) begin
      $fatal(1, "give +vectors=FILE and +results=FILE");
    end
    in_file = $fopen(in_path, "r");
    out_file = $fopen(out_path, "w");
    if (in_file == 0 || out_file == 0) begin
      $fatal(1, "cannot open %s or %s", in_path, out_path);
    end

    // Apply each vector and record the product
    count = 0;
    while ($fscanf(in_file, "%d %d %d\n", width, a, b) == 3) begin
      a8 = a[7:0];
      b8 = b[7:0];
      a10 = a[9:0];
      b10 = b[9:0];
      a12 = a[11:0];
      b12 = b[11:0];
      #1;
      case (width)
        8:  result = int'($signed(p8));
        10: result = int'($signed(p10));
        12: result = int'($signed(p12));
        default: $fatal(1, "width %0d not built", width);
      endcase
      $fwrite(out_file, "%0d %0d %0d %0d\n", width, a, b, result);
      count++;
      if (count % 100000 == 0) begin
        $display("applied %0d vectors", count);
      end
    end
    $fclose(in_file);
    $fclose(out_file);
    $display("applied %0d vectors in all", count);
    $finish;
  end

endmodule
