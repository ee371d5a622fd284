// Ingress latency at COMPACT_BLOCKS 8

module ingress_latency_8_probe;

  ingress_latency_probe #(
    .COMPACT_BLOCKS (8)
  ) probe ();

endmodule
