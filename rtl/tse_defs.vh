// Mancos-TSE build settings

// Predicates per lane, set once for both levels
`define TSE_PREDICATES 6
