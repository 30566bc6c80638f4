ddfff768869af58227c7635f2826a4c26f267c4f5532f7d77bee60ed25302bde  build/flow/sajama_fsc/6_final.def
15f1adb3607e93eeca0924126a2453920ccc1e6b38af90a2b363e6157a769e0f  build/flow/blend_tile/6_final.def
