package buffer_fault;

  bit          armed = 0;
  logic [29:0] target = '0;              // container whose stored parity is inverted
  int          planted = 0;              // words stored with the inverted parity

endpackage
