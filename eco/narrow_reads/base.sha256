c6a3f8c1fc268cd15d3b0787b86e1d6eb4e4a1c4bc461a48f169a866f1b171f0  build/flow_tile/final.def
a462d4a3470634777673a0988ba3738ce863fb4256df7ca140671fc15d60bcf2  build/flow_top/final.def
