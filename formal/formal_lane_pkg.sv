// Lane controller harness types

package formal_lane_pkg;

  // Controller inputs that every harness leaves free
  typedef struct packed {
    logic         bin_valid;
    logic [15:0]  bin_i;
    logic [15:0]  bin_q;
    logic [6:0]   bin_addr;
    logic [1:0]   ctl_k;
    logic         ctl_enable;
    logic         fac_gnt;
    logic [15:0]  fac_energy;
    logic         his_gnt;
    logic [112:0] his_rdata;
    logic         power_done;
    logic [15:0]  power_res_re;
    logic [15:0]  power_res_im;
    logic         power_res_sat;
    logic [15:0]  power_energy_out;
    logic         power_energy_sat;
    logic [2:0]   queue_count;
  } free_inputs_t;

  // Renormalizer results, free or from the renormalizer
  typedef struct packed {
    logic [15:0]  part;
    logic         row2_shift;
    logic         row3_shift;
    logic         done;
    logic [111:0] row1_word;
    logic [4:0]   exponent1;
    logic [4:0]   exponent2;
    logic [4:0]   exponent3;
    logic         saturated1;
    logic         saturated2;
    logic         saturated3;
  } renorm_results_t;

endpackage
