# Written by scripts/base_fingerprint.py from the final DEF of signoff-13 on commit 3b2742f (sha256 a950156d497b829e)
units 1000
die 0 0 196776 140554
components 182257 c22b38694e9b0cbadf1f74cd3fb9c0cdf0f018fa5d4bd491c11a3bdd6b1c1df0
pin_shapes 334 f27c7f14e718c00c54dcfb2134fb7330b95428a1668c9222d9ab2201fe9303bf
master AND2x2_ASAP7_75t_L 2982
master AND2x2_ASAP7_75t_SL 610
master AND2x4_ASAP7_75t_L 41
master AND2x4_ASAP7_75t_SL 61
master AND2x6_ASAP7_75t_L 14
master AND2x6_ASAP7_75t_SL 3
master AND3x1_ASAP7_75t_L 652
master AND3x1_ASAP7_75t_SL 213
master AND3x2_ASAP7_75t_L 18
master AND3x2_ASAP7_75t_SL 54
master AND3x4_ASAP7_75t_L 12
master AND3x4_ASAP7_75t_SL 4
master AND4x1_ASAP7_75t_L 423
master AND4x1_ASAP7_75t_SL 113
master AND4x2_ASAP7_75t_L 10
master AND4x2_ASAP7_75t_SL 16
master AND5x1_ASAP7_75t_L 579
master AND5x1_ASAP7_75t_SL 93
master AND5x2_ASAP7_75t_L 12
master AND5x2_ASAP7_75t_SL 2
master AO21x1_ASAP7_75t_L 3181
master AO21x1_ASAP7_75t_SL 564
master AO21x2_ASAP7_75t_L 90
master AO21x2_ASAP7_75t_SL 292
master AO221x1_ASAP7_75t_L 1160
master AO221x1_ASAP7_75t_SL 241
master AO221x2_ASAP7_75t_L 8
master AO221x2_ASAP7_75t_SL 32
master AO222x2_ASAP7_75t_L 1452
master AO222x2_ASAP7_75t_SL 29
master AO22x1_ASAP7_75t_L 47
master AO22x1_ASAP7_75t_SL 31
master AO22x2_ASAP7_75t_L 2
master AO22x2_ASAP7_75t_SL 17
master AO32x1_ASAP7_75t_L 7869
master AO32x1_ASAP7_75t_SL 942
master AO32x2_ASAP7_75t_L 77
master AO32x2_ASAP7_75t_SL 85
master AO331x1_ASAP7_75t_L 404
master AO331x1_ASAP7_75t_SL 94
master AO331x2_ASAP7_75t_L 1
master AO331x2_ASAP7_75t_SL 29
master AO332x1_ASAP7_75t_L 1861
master AO332x1_ASAP7_75t_SL 107
master AO332x2_ASAP7_75t_L 6
master AO332x2_ASAP7_75t_SL 5
master AO33x2_ASAP7_75t_L 365
master AO33x2_ASAP7_75t_SL 112
master AOI211x1_ASAP7_75t_L 11
master AOI211x1_ASAP7_75t_SL 1
master AOI21x1_ASAP7_75t_L 148
master AOI21x1_ASAP7_75t_SL 71
master AOI221x1_ASAP7_75t_SL 2
master AOI22x1_ASAP7_75t_L 46
master AOI22x1_ASAP7_75t_SL 16
master BUFx10_ASAP7_75t_L 89
master BUFx10_ASAP7_75t_SL 4
master BUFx12_ASAP7_75t_L 53
master BUFx12f_ASAP7_75t_L 220
master BUFx12f_ASAP7_75t_SL 4
master BUFx16f_ASAP7_75t_L 42
master BUFx16f_ASAP7_75t_SL 4
master BUFx24_ASAP7_75t_L 33
master BUFx24_ASAP7_75t_SL 2
master BUFx2_ASAP7_75t_L 683
master BUFx2_ASAP7_75t_SL 156
master BUFx3_ASAP7_75t_L 310
master BUFx3_ASAP7_75t_SL 438
master BUFx4_ASAP7_75t_L 640
master BUFx4_ASAP7_75t_SL 22
master BUFx4f_ASAP7_75t_L 22
master BUFx4f_ASAP7_75t_SL 17
master BUFx5_ASAP7_75t_L 138
master BUFx5_ASAP7_75t_SL 32
master BUFx6f_ASAP7_75t_L 1193
master BUFx6f_ASAP7_75t_SL 91
master BUFx8_ASAP7_75t_L 312
master BUFx8_ASAP7_75t_SL 2
master CKINVDCx14_ASAP7_75t_L 1
master CKINVDCx16_ASAP7_75t_SL 1
master DECAPx10_ASAP7_75t_L 14793
master DECAPx10_ASAP7_75t_SL 1395
master DECAPx1_ASAP7_75t_L 7089
master DECAPx1_ASAP7_75t_SL 1014
master DECAPx2_ASAP7_75t_L 9297
master DECAPx2_ASAP7_75t_SL 1338
master DECAPx4_ASAP7_75t_L 5229
master DECAPx4_ASAP7_75t_SL 687
master DECAPx6_ASAP7_75t_L 6303
master DECAPx6_ASAP7_75t_SL 815
master DFFASRHQNx1_ASAP7_75t_L 5
master DFFASRHQNx1_ASAP7_75t_SL 1
master FAx1_ASAP7_75t_L 4559
master FAx1_ASAP7_75t_SL 1734
master FILLER_ASAP7_75t_L 15260
master FILLER_ASAP7_75t_SL 2232
master FILLERxp5_ASAP7_75t_L 20691
master FILLERxp5_ASAP7_75t_SL 3072
master HB2xp67_ASAP7_75t_L 153
master HB3xp67_ASAP7_75t_L 84
master HB4xp67_ASAP7_75t_L 115
master ICGx4_ASAP7_75t_L 136
master INVx11_ASAP7_75t_L 4
master INVx1_ASAP7_75t_L 11611
master INVx1_ASAP7_75t_SL 2037
master INVx2_ASAP7_75t_L 232
master INVx2_ASAP7_75t_SL 755
master INVx3_ASAP7_75t_L 59
master INVx3_ASAP7_75t_SL 133
master INVx4_ASAP7_75t_L 15
master INVx4_ASAP7_75t_SL 115
master INVx5_ASAP7_75t_L 10
master INVx5_ASAP7_75t_SL 38
master INVx6_ASAP7_75t_L 5
master INVx6_ASAP7_75t_SL 24
master INVx8_ASAP7_75t_L 7
master INVx8_ASAP7_75t_SL 7
master MAJx2_ASAP7_75t_L 192
master MAJx2_ASAP7_75t_SL 125
master NAND2x1_ASAP7_75t_L 1148
master NAND2x1_ASAP7_75t_SL 261
master NAND2x2_ASAP7_75t_L 8
master NAND2x2_ASAP7_75t_SL 13
master NOR2x1_ASAP7_75t_L 2771
master NOR2x1_ASAP7_75t_SL 134
master NOR2x2_ASAP7_75t_L 13
master NOR2x2_ASAP7_75t_SL 7
master OA211x2_ASAP7_75t_L 913
master OA211x2_ASAP7_75t_SL 143
master OA21x2_ASAP7_75t_L 677
master OA21x2_ASAP7_75t_SL 156
master OA222x2_ASAP7_75t_L 2414
master OA222x2_ASAP7_75t_SL 75
master OA22x2_ASAP7_75t_L 905
master OA22x2_ASAP7_75t_SL 70
master OA331x1_ASAP7_75t_L 639
master OA331x1_ASAP7_75t_SL 140
master OA331x2_ASAP7_75t_L 3
master OA331x2_ASAP7_75t_SL 20
master OA332x1_ASAP7_75t_L 3168
master OA332x1_ASAP7_75t_SL 115
master OA332x2_ASAP7_75t_SL 4
master OA33x2_ASAP7_75t_L 181
master OA33x2_ASAP7_75t_SL 82
master OAI21x1_ASAP7_75t_L 771
master OAI21x1_ASAP7_75t_SL 93
master OAI22x1_ASAP7_75t_L 1725
master OAI22x1_ASAP7_75t_SL 19
master OR2x2_ASAP7_75t_L 1713
master OR2x2_ASAP7_75t_SL 464
master OR2x4_ASAP7_75t_L 19
master OR2x4_ASAP7_75t_SL 77
master OR2x6_ASAP7_75t_L 9
master OR2x6_ASAP7_75t_SL 25
master OR3x1_ASAP7_75t_L 445
master OR3x1_ASAP7_75t_SL 272
master OR3x2_ASAP7_75t_L 15
master OR3x2_ASAP7_75t_SL 39
master OR3x4_ASAP7_75t_L 5
master OR3x4_ASAP7_75t_SL 8
master OR4x1_ASAP7_75t_L 230
master OR4x1_ASAP7_75t_SL 126
master OR4x2_ASAP7_75t_L 7
master OR4x2_ASAP7_75t_SL 10
master OR5x1_ASAP7_75t_L 114
master OR5x1_ASAP7_75t_SL 93
master OR5x2_ASAP7_75t_L 1
master OR5x2_ASAP7_75t_SL 3
master SDFHx1_ASAP7_75t_L 13723
master SDFHx1_ASAP7_75t_SL 516
master SDFHx2_ASAP7_75t_L 634
master SDFHx2_ASAP7_75t_SL 240
master SDFHx3_ASAP7_75t_L 33
master SDFHx3_ASAP7_75t_SL 9
master SDFHx4_ASAP7_75t_L 46
master SDFHx4_ASAP7_75t_SL 194
master TAPCELL_ASAP7_75t_L 3404
master TIEHIx1_ASAP7_75t_L 424
master TIELOx1_ASAP7_75t_L 138
master XNOR2x1_ASAP7_75t_L 91
master XNOR2x1_ASAP7_75t_SL 33
master XNOR2x2_ASAP7_75t_L 388
master XNOR2x2_ASAP7_75t_SL 65
master XOR2x1_ASAP7_75t_L 103
master XOR2x1_ASAP7_75t_SL 24
master XOR2x2_ASAP7_75t_L 585
master XOR2x2_ASAP7_75t_SL 66
master fakeram7_256x32 2
master fakeregfile_64x64 6
