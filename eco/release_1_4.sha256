4814a40810d5b3fe3526e4aa52100d81c3223cc55cb43c7343114bf49f0a6047  build/flow/sajama_fsc/6_final.def
78fc69301d2a446cb42d31c71fa99b82ffa2652da78ea87190e2610adbcc4a9a  build/flow/blend_tile/6_final.def
