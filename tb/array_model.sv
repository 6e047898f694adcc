// Thrymr-MXD testbench array model
`timescale 1ns/1ps

package mxd_array_pkg;
  import mxd_tb_pkg::*;

  class ResultBurst;
    int         tile;
    int         start_cycle;
    bit [511:0] data [64];
  endclass

  class ArrayModel;
    // command awaiting operands
    bit         cmd_open;
    bit [15:0]  cmd_op;
    int         cmd_dst;
    int         next_row;
    ResultBurst building;

    // bursts to return, in command order
    ResultBurst bursts [$];
    int         burst_row;
    int         last_burst_end;

    // settings
    int ready_pct;
    int latency_min;
    int latency_max;

    bit in_reset;
    int release_cycle;

    // outputs of this cycle
    bit         cmd_ready;
    bit         res_valid;
    bit [2:0]   res_tile;
    bit [5:0]   res_row;
    bit [511:0] res_data;
    int         bursts_started;

    function new();
      ready_pct = 100;
      latency_min = 0;
      latency_max = 6;
      bursts_started = 0;
      reset_begin();
    endfunction

    function void reset_begin();
      cmd_open = 0;
      cmd_op = 0;
      cmd_dst = 0;
      next_row = 0;
      building = null;
      bursts.delete();
      burst_row = 0;
      last_burst_end = 0;
      in_reset = 1;
      release_cycle = 0;
      cmd_ready = 0;
      res_valid = 0;
      res_tile = 0;
      res_row = 0;
      res_data = '0;
    endfunction

    function void release_at(int cycle);
      release_cycle = cycle;
    endfunction

    function bit idle();
      return !cmd_open && bursts.size() == 0;
    endfunction

    function void take_cmd(bit [15:0] op, int dst);
      cmd_open = 1;
      cmd_op = op;
      cmd_dst = dst;
      next_row = 0;
      building = new;
      building.tile = dst;
    endfunction

    // the caller has checked the row index
    function void take_pair(int cycle, bit [511:0] a, bit [511:0] b);
      building.data[next_row] = array_result(cmd_op, a, b);
      next_row++;
      if (next_row == 64) begin
        building.start_cycle = cycle + 1 + rand_range(latency_min, latency_max);
        bursts.push_back(building);
        building = null;
        cmd_open = 0;
      end
    endfunction

    function void step(int cycle);
      ResultBurst burst;
      res_valid = 0;
      cmd_ready = 0;
      if (in_reset && release_cycle > 0 && cycle >= release_cycle) in_reset = 0;
      if (in_reset) return;
      cmd_ready = chance(ready_pct);

      // return results, 64 rows back to back
      if (bursts.size() == 0) return;
      burst = bursts[0];
      if (burst_row == 0 && (cycle < burst.start_cycle || cycle < last_burst_end)) return;
      if (burst_row == 0) bursts_started++;
      res_valid = 1;
      res_tile = 3'(burst.tile);
      res_row = 6'(burst_row);
      res_data = burst.data[burst_row];
      burst_row++;
      if (burst_row == 64) begin
        void'(bursts.pop_front());
        burst_row = 0;
        last_burst_end = cycle + 1;
      end
    endfunction
  endclass

endpackage
