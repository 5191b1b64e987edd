`timescale 1ns / 1ps

module memory_driver #(
  parameter int    ADDR_WIDTH = 10,
  parameter string NAME = "memory",
  parameter int    CYCLES = 20000,
  parameter int    SEED = 1
) (
  input  logic                  clk,
  input  logic [63:0]           rdata,
  output logic                  en,
  output logic                  we,
  output logic [ADDR_WIDTH-1:0] addr,
  output logic [63:0]           wdata,
  output logic                  done
);

  string directory;
  int    file;
  int    cycle;
  int    idle;
  int    kind;
  int    seed;

  task automatic sample();
    #8;
    $fdisplay(file, "%0d %b %b %h %h %h", cycle, en, we, addr, wdata, rdata);
    cycle++;
  endtask

  initial begin
    en = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    done = 1'b0;
    cycle = 0;
    idle = 0;
    seed = SEED;

    if (!$value$plusargs("trace=%s", directory))
      $fatal(1, "missing +trace=<directory>");
    file = $fopen({directory, "/", NAME, ".trace"}, "w");
    if (file == 0)
      $fatal(1, "cannot open the %s trace", NAME);

    // fill every word
    for (int i = 0; i < 2 ** ADDR_WIDTH; i++) begin
      @(posedge clk);
      #1;
      en = 1'b1;
      we = 1'b1;
      addr = i;
      wdata = {$random(seed), $random(seed)};
      sample();
    end

    // random reads, writes and idle runs
    // Disabled cycles also get random we, addr and wdata, which the wrapper must ignore. Every
    // driver keeps its own seed, so the stimulus does not depend on the order of processes.
    for (int i = 0; i < CYCLES; i++) begin
      @(posedge clk);
      #1;
      kind = $dist_uniform(seed, 0, 99);
      if (idle == 0 && kind < 4)
        idle = $dist_uniform(seed, 2, 12);
      if (idle > 0) begin
        en = 1'b0;
        idle--;
      end else begin
        en = kind >= 15;
      end
      we = kind >= 15 && kind < 50;
      if ($dist_uniform(seed, 0, 3) != 0)
        addr = $random(seed);
      wdata = {$random(seed), $random(seed)};
      sample();
    end

    // drain
    for (int i = 0; i < 4; i++) begin
      @(posedge clk);
      #1;
      en = 1'b0;
      sample();
    end

    $fdisplay(file, "end %0d", cycle);
    $fclose(file);
    done = 1'b1;
  end

endmodule
