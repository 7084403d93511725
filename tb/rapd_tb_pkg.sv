package rapd_tb_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  typedef enum int {
    BACK_TO_BACK,     // tvalid high whenever a sample is left
    INTERVAL,         // one sample offered every given number of cycles
    RANDOM_GAPS,      // idle cycles with a given percent chance
    JUNK              // random words back to back
  } stream_mode_t;
endpackage
