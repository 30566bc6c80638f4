89c894d8e856d48e9086ab51aa02088427399b65e6af45e86a40708183330883  build/flow/sajama_fsc/6_final.def
78fc69301d2a446cb42d31c71fa99b82ffa2652da78ea87190e2610adbcc4a9a  build/flow/blend_tile/6_final.def
