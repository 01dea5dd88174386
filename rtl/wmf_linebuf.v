// Four line buffers of two macros each, read by column parity and written one cycle later.
module wmf_linebuf (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         issue_read,
  input  wire         issue_write,
  input  wire         issue_parity,
  input  wire [10:0]  issue_address,
  input  wire [1:0]   issue_buffer,
  input  wire [32:0]  write_pixel,
  output wire [263:0] read_rows       // buffer b, parity p in bits 66b+33p+32 to 66b+33p
);

  // WRITE SCHEDULE
  reg        write_pending;
  reg        write_parity;
  reg [1:0]  write_buffer;
  reg [10:0] write_address;

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= issue_write;
    end
  end

  always @(posedge clk) begin
    write_parity <= issue_parity;
    write_buffer <= issue_buffer;
    write_address <= issue_address;
  end

  // The write of the previous column always falls on the other parity,
  // so each parity's address follows its pending write, else the read.
  wire        write_even = write_pending & !write_parity;
  wire        write_odd = write_pending & write_parity;
  wire [10:0] even_address = write_even ? write_address : issue_address;
  wire [10:0] odd_address = write_odd ? write_address : issue_address;
  wire        read_even = issue_read & !issue_parity;
  wire        read_odd = issue_read & issue_parity;
  wire [3:0]  write_select = 4'd1 << write_buffer;

  // MACROS
  wire [32:0] even_data [0:3];
  wire [32:0] odd_data [0:3];

  wmf_sram_2048x39 u_lb0_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_even),
    .write_request (write_even & write_select[0]),
    .address       (even_address),
    .write_data    (write_pixel),
    .read_data     (even_data[0])
  );

  wmf_sram_2048x39 u_lb0_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_odd),
    .write_request (write_odd & write_select[0]),
    .address       (odd_address),
    .write_data    (write_pixel),
    .read_data     (odd_data[0])
  );

  wmf_sram_2048x39 u_lb1_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_even),
    .write_request (write_even & write_select[1]),
    .address       (even_address),
    .write_data    (write_pixel),
    .read_data     (even_data[1])
  );

  wmf_sram_2048x39 u_lb1_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_odd),
    .write_request (write_odd & write_select[1]),
    .address       (odd_address),
    .write_data    (write_pixel),
    .read_data     (odd_data[1])
  );

  wmf_sram_2048x39 u_lb2_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_even),
    .write_request (write_even & write_select[2]),
    .address       (even_address),
    .write_data    (write_pixel),
    .read_data     (even_data[2])
  );

  wmf_sram_2048x39 u_lb2_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_odd),
    .write_request (write_odd & write_select[2]),
    .address       (odd_address),
    .write_data    (write_pixel),
    .read_data     (odd_data[2])
  );

  wmf_sram_2048x39 u_lb3_even (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_even),
    .write_request (write_even & write_select[3]),
    .address       (even_address),
    .write_data    (write_pixel),
    .read_data     (even_data[3])
  );

  wmf_sram_2048x39 u_lb3_odd (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .read_request  (read_odd),
    .write_request (write_odd & write_select[3]),
    .address       (odd_address),
    .write_data    (write_pixel),
    .read_data     (odd_data[3])
  );

  genvar b;
  generate
    for (b = 0; b < 4; b = b + 1) begin : buffer
      assign read_rows[66*b+32:66*b] = even_data[b];
      assign read_rows[66*b+65:66*b+33] = odd_data[b];
    end
  endgenerate

endmodule
