// Forwarding buffer depth, at least the latency plus one
`define IFMA_FWD_DEPTH 12
