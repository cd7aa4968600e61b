// Cache build settings

// Store queue entries in each bank, also the west hub's store credits per bank
`define L1D_STAGING_DEPTH 12
