// Line writer

module line_writer #(
  parameter int LINE_BANKS = 12
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        fifo_empty,
  input  logic [63:0]                 fifo_data,
  output logic                        fifo_pop,
  input  logic [15:0]                 base_line,
  input  logic                        link_rewind,
  output logic [15:0]                 writer_line,
  output logic [LINE_BANKS-1:0]       bank_wr_en,
  output logic [8:0]                  bank_wr_addr,
  output logic [63:0]                 bank_wr_data,
  output logic [LINE_BANKS-1:0]       bank_complete,
  output logic [LINE_BANKS-1:0][15:0] bank_line,
  input  logic                        flags_clear
);

  localparam int RANGE     = (LINE_BANKS - 8) / 2;
  localparam int AHEAD     = LINE_BANKS - RANGE - 1;
  localparam int LAST_WORD = 479;

  logic [16:0] line_limit;
  logic        active;
  logic [8:0]  word;
  logic [3:0]  bank;
  logic        start_line;
  logic        pop;
  logic        last_pop;
  logic        last_write;

  // Track highest line allowed
  // The limit lags base_line by a cycle. That can only delay a start,
  // because base_line never falls outside a datapath reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_limit <= '0;
    end else begin
      line_limit <= {1'b0, base_line} + 17'(AHEAD);
    end
  end

  assign start_line = !active & ({1'b0, writer_line} <= line_limit);
  // Pop nothing while the link reset clears the FIFO read side, whose empty
  // flag and head word then change at a time that is not timed
  assign pop        = active & !fifo_empty & !link_rewind;
  assign last_pop   = pop & (word == 9'(LAST_WORD));
  assign fifo_pop   = pop;

  // Step through words and lines
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active      <= 1'b0;
      word        <= '0;
      bank        <= '0;
      writer_line <= '0;
    end else begin
      if (start_line) begin
        active <= 1'b1;
      end else if (last_pop) begin
        active <= 1'b0;
      end

      if (link_rewind || last_pop) begin
        word <= '0;
      end else if (pop) begin
        word <= word + 9'd1;
      end

      if (last_pop) begin
        writer_line <= writer_line + 16'd1;
        bank        <= (bank == 4'(LINE_BANKS - 1)) ? 4'd0 : bank + 4'd1;
      end
    end
  end

  // Register bank write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_wr_en   <= '0;
      bank_wr_addr <= '0;
      bank_wr_data <= '0;
      last_write   <= 1'b0;
    end else begin
      for (int k = 0; k < LINE_BANKS; k++) begin
        bank_wr_en[k] <= pop & (bank == 4'(k));
      end
      bank_wr_addr <= word;
      if (pop) begin
        bank_wr_data <= fifo_data;
      end
      last_write   <= last_pop;
    end
  end

  // Keep complete flags and tags
  // The flag rises with the edge that writes word 479 into the macro, so a
  // reader that sees it can never overtake the write.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_complete <= '0;
      bank_line     <= '0;
    end else begin
      for (int k = 0; k < LINE_BANKS; k++) begin
        if (flags_clear || (start_line && bank == 4'(k))) begin
          bank_complete[k] <= 1'b0;
        end else if (last_write && bank_wr_en[k]) begin
          bank_complete[k] <= 1'b1;
        end

        if (start_line && bank == 4'(k)) begin
          bank_line[k] <= writer_line;
        end
      end
    end
  end

endmodule
