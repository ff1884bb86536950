# Written by scripts/base_fingerprint.py from the final DEF of signoff-10 (layout of 658509e)
units 1000
die 0 0 196776 140554
components 182767 aa130ef1978d3fad61d0b43b5ae534dade36ee810401a2ae22e47e8092dd4e8f
pin_shapes 334 c5f90ffaf6b144fbf0344dbb6df80c9be97b888cbcb5b59bf585febf407b2120
master AND2x2_ASAP7_75t_L 2823
master AND2x2_ASAP7_75t_SL 510
master AND2x4_ASAP7_75t_L 31
master AND2x4_ASAP7_75t_SL 62
master AND2x6_ASAP7_75t_L 9
master AND2x6_ASAP7_75t_SL 11
master AND3x1_ASAP7_75t_L 562
master AND3x1_ASAP7_75t_SL 204
master AND3x2_ASAP7_75t_L 14
master AND3x2_ASAP7_75t_SL 39
master AND3x4_ASAP7_75t_L 10
master AND3x4_ASAP7_75t_SL 7
master AND4x1_ASAP7_75t_L 400
master AND4x1_ASAP7_75t_SL 112
master AND4x2_ASAP7_75t_L 23
master AND4x2_ASAP7_75t_SL 19
master AND5x1_ASAP7_75t_L 576
master AND5x1_ASAP7_75t_SL 106
master AND5x2_ASAP7_75t_L 7
master AND5x2_ASAP7_75t_SL 6
master AO21x1_ASAP7_75t_L 3300
master AO21x1_ASAP7_75t_SL 533
master AO21x2_ASAP7_75t_L 107
master AO21x2_ASAP7_75t_SL 193
master AO221x1_ASAP7_75t_L 1208
master AO221x1_ASAP7_75t_SL 164
master AO221x2_ASAP7_75t_L 8
master AO221x2_ASAP7_75t_SL 24
master AO222x2_ASAP7_75t_L 1694
master AO222x2_ASAP7_75t_SL 71
master AO22x1_ASAP7_75t_L 54
master AO22x1_ASAP7_75t_SL 30
master AO22x2_ASAP7_75t_SL 12
master AO32x1_ASAP7_75t_L 7957
master AO32x1_ASAP7_75t_SL 914
master AO32x2_ASAP7_75t_L 57
master AO32x2_ASAP7_75t_SL 92
master AO331x1_ASAP7_75t_L 405
master AO331x1_ASAP7_75t_SL 92
master AO331x2_ASAP7_75t_L 2
master AO331x2_ASAP7_75t_SL 13
master AO332x1_ASAP7_75t_L 2013
master AO332x1_ASAP7_75t_SL 106
master AO332x2_ASAP7_75t_L 3
master AO332x2_ASAP7_75t_SL 16
master AO33x2_ASAP7_75t_L 380
master AO33x2_ASAP7_75t_SL 135
master AOI211x1_ASAP7_75t_L 14
master AOI211x1_ASAP7_75t_SL 2
master AOI21x1_ASAP7_75t_L 181
master AOI21x1_ASAP7_75t_SL 69
master AOI221x1_ASAP7_75t_SL 2
master AOI22x1_ASAP7_75t_L 69
master AOI22x1_ASAP7_75t_SL 8
master BUFx10_ASAP7_75t_L 112
master BUFx10_ASAP7_75t_SL 3
master BUFx12_ASAP7_75t_L 47
master BUFx12f_ASAP7_75t_L 534
master BUFx12f_ASAP7_75t_SL 10
master BUFx16f_ASAP7_75t_L 56
master BUFx16f_ASAP7_75t_SL 5
master BUFx24_ASAP7_75t_L 57
master BUFx2_ASAP7_75t_L 585
master BUFx2_ASAP7_75t_SL 139
master BUFx3_ASAP7_75t_L 218
master BUFx3_ASAP7_75t_SL 416
master BUFx4_ASAP7_75t_L 254
master BUFx4_ASAP7_75t_SL 39
master BUFx4f_ASAP7_75t_L 21
master BUFx4f_ASAP7_75t_SL 10
master BUFx5_ASAP7_75t_L 220
master BUFx5_ASAP7_75t_SL 38
master BUFx6f_ASAP7_75t_L 990
master BUFx6f_ASAP7_75t_SL 60
master BUFx8_ASAP7_75t_L 212
master BUFx8_ASAP7_75t_SL 1
master CKINVDCx20_ASAP7_75t_L 1
master DECAPx10_ASAP7_75t_L 15104
master DECAPx10_ASAP7_75t_SL 1141
master DECAPx1_ASAP7_75t_L 7198
master DECAPx1_ASAP7_75t_SL 1010
master DECAPx2_ASAP7_75t_L 9378
master DECAPx2_ASAP7_75t_SL 1239
master DECAPx4_ASAP7_75t_L 5243
master DECAPx4_ASAP7_75t_SL 686
master DECAPx6_ASAP7_75t_L 6264
master DECAPx6_ASAP7_75t_SL 706
master DFFASRHQNx1_ASAP7_75t_L 5
master DFFASRHQNx1_ASAP7_75t_SL 1
master DFFHQNx1_ASAP7_75t_L 35
master FAx1_ASAP7_75t_L 4886
master FAx1_ASAP7_75t_SL 1397
master FILLER_ASAP7_75t_L 15469
master FILLER_ASAP7_75t_SL 2112
master FILLERxp5_ASAP7_75t_L 21231
master FILLERxp5_ASAP7_75t_SL 3442
master HB2xp67_ASAP7_75t_L 279
master HB3xp67_ASAP7_75t_L 205
master HB4xp67_ASAP7_75t_L 153
master ICGx4_ASAP7_75t_L 136
master INVx11_ASAP7_75t_L 1
master INVx1_ASAP7_75t_L 11520
master INVx1_ASAP7_75t_SL 1915
master INVx2_ASAP7_75t_L 280
master INVx2_ASAP7_75t_SL 595
master INVx3_ASAP7_75t_L 68
master INVx3_ASAP7_75t_SL 148
master INVx4_ASAP7_75t_L 30
master INVx4_ASAP7_75t_SL 71
master INVx5_ASAP7_75t_L 15
master INVx5_ASAP7_75t_SL 34
master INVx6_ASAP7_75t_L 2
master INVx6_ASAP7_75t_SL 17
master INVx8_ASAP7_75t_L 4
master INVx8_ASAP7_75t_SL 2
master MAJx2_ASAP7_75t_L 194
master MAJx2_ASAP7_75t_SL 143
master NAND2x1_ASAP7_75t_L 1240
master NAND2x1_ASAP7_75t_SL 252
master NAND2x2_ASAP7_75t_L 11
master NAND2x2_ASAP7_75t_SL 14
master NOR2x1_ASAP7_75t_L 3057
master NOR2x1_ASAP7_75t_SL 190
master NOR2x2_ASAP7_75t_L 17
master NOR2x2_ASAP7_75t_SL 6
master OA211x2_ASAP7_75t_L 965
master OA211x2_ASAP7_75t_SL 136
master OA21x2_ASAP7_75t_L 677
master OA21x2_ASAP7_75t_SL 193
master OA222x2_ASAP7_75t_L 2409
master OA222x2_ASAP7_75t_SL 77
master OA22x2_ASAP7_75t_L 798
master OA22x2_ASAP7_75t_SL 91
master OA331x1_ASAP7_75t_L 668
master OA331x1_ASAP7_75t_SL 133
master OA331x2_ASAP7_75t_L 4
master OA331x2_ASAP7_75t_SL 18
master OA332x1_ASAP7_75t_L 2660
master OA332x1_ASAP7_75t_SL 146
master OA332x2_ASAP7_75t_L 1
master OA332x2_ASAP7_75t_SL 5
master OA33x2_ASAP7_75t_L 182
master OA33x2_ASAP7_75t_SL 59
master OAI21x1_ASAP7_75t_L 753
master OAI21x1_ASAP7_75t_SL 67
master OAI22x1_ASAP7_75t_L 1740
master OAI22x1_ASAP7_75t_SL 19
master OR2x2_ASAP7_75t_L 1782
master OR2x2_ASAP7_75t_SL 506
master OR2x4_ASAP7_75t_L 29
master OR2x4_ASAP7_75t_SL 59
master OR2x6_ASAP7_75t_L 12
master OR2x6_ASAP7_75t_SL 23
master OR3x1_ASAP7_75t_L 383
master OR3x1_ASAP7_75t_SL 215
master OR3x2_ASAP7_75t_L 22
master OR3x2_ASAP7_75t_SL 29
master OR3x4_ASAP7_75t_L 13
master OR3x4_ASAP7_75t_SL 32
master OR4x1_ASAP7_75t_L 267
master OR4x1_ASAP7_75t_SL 135
master OR4x2_ASAP7_75t_L 20
master OR4x2_ASAP7_75t_SL 13
master OR5x1_ASAP7_75t_L 139
master OR5x1_ASAP7_75t_SL 92
master OR5x2_ASAP7_75t_L 2
master OR5x2_ASAP7_75t_SL 2
master SDFHx1_ASAP7_75t_L 13794
master SDFHx1_ASAP7_75t_SL 552
master SDFHx2_ASAP7_75t_L 596
master SDFHx2_ASAP7_75t_SL 224
master SDFHx3_ASAP7_75t_L 60
master SDFHx3_ASAP7_75t_SL 5
master SDFHx4_ASAP7_75t_L 31
master SDFHx4_ASAP7_75t_SL 96
master TAPCELL_ASAP7_75t_L 3404
master TIEHIx1_ASAP7_75t_L 424
master TIELOx1_ASAP7_75t_L 138
master XNOR2x1_ASAP7_75t_L 77
master XNOR2x1_ASAP7_75t_SL 21
master XNOR2x2_ASAP7_75t_L 349
master XNOR2x2_ASAP7_75t_SL 82
master XOR2x1_ASAP7_75t_L 86
master XOR2x1_ASAP7_75t_SL 14
master XOR2x2_ASAP7_75t_L 506
master XOR2x2_ASAP7_75t_SL 91
master fakeram7_256x32 2
master fakeregfile_64x64 6
