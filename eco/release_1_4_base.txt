# Written by scripts/base_fingerprint.py from the final DEF of signoff-12 on commit 3ed8bac (sha256 d9017b8b871048e8)
units 1000
die 0 0 196776 140554
components 182404 92c8ab4ff7b0e6063a569abca96d3e291b9ffa8f5a8c55138879dc06ad1e152e
pin_shapes 334 f27c7f14e718c00c54dcfb2134fb7330b95428a1668c9222d9ab2201fe9303bf
master AND2x2_ASAP7_75t_L 3206
master AND2x2_ASAP7_75t_SL 230
master AND2x4_ASAP7_75t_L 70
master AND2x4_ASAP7_75t_SL 28
master AND2x6_ASAP7_75t_L 6
master AND2x6_ASAP7_75t_SL 3
master AND3x1_ASAP7_75t_L 638
master AND3x1_ASAP7_75t_SL 169
master AND3x2_ASAP7_75t_L 9
master AND3x2_ASAP7_75t_SL 19
master AND3x4_ASAP7_75t_L 15
master AND3x4_ASAP7_75t_SL 3
master AND4x1_ASAP7_75t_L 414
master AND4x1_ASAP7_75t_SL 84
master AND4x2_ASAP7_75t_L 7
master AND4x2_ASAP7_75t_SL 13
master AND5x1_ASAP7_75t_L 602
master AND5x1_ASAP7_75t_SL 68
master AND5x2_ASAP7_75t_L 7
master AND5x2_ASAP7_75t_SL 1
master AO21x1_ASAP7_75t_L 3588
master AO21x1_ASAP7_75t_SL 336
master AO21x2_ASAP7_75t_L 121
master AO21x2_ASAP7_75t_SL 153
master AO221x1_ASAP7_75t_L 1283
master AO221x1_ASAP7_75t_SL 115
master AO221x2_ASAP7_75t_L 4
master AO221x2_ASAP7_75t_SL 17
master AO222x2_ASAP7_75t_L 1726
master AO222x2_ASAP7_75t_SL 21
master AO22x1_ASAP7_75t_L 47
master AO22x1_ASAP7_75t_SL 18
master AO22x2_ASAP7_75t_L 1
master AO22x2_ASAP7_75t_SL 5
master AO32x1_ASAP7_75t_L 8438
master AO32x1_ASAP7_75t_SL 447
master AO32x2_ASAP7_75t_L 56
master AO32x2_ASAP7_75t_SL 53
master AO331x1_ASAP7_75t_L 445
master AO331x1_ASAP7_75t_SL 72
master AO331x2_ASAP7_75t_L 1
master AO331x2_ASAP7_75t_SL 16
master AO332x1_ASAP7_75t_L 2031
master AO332x1_ASAP7_75t_SL 37
master AO332x2_ASAP7_75t_L 2
master AO332x2_ASAP7_75t_SL 9
master AO33x2_ASAP7_75t_L 382
master AO33x2_ASAP7_75t_SL 62
master AOI211x1_ASAP7_75t_L 17
master AOI211x1_ASAP7_75t_SL 1
master AOI21x1_ASAP7_75t_L 200
master AOI21x1_ASAP7_75t_SL 40
master AOI221x1_ASAP7_75t_SL 1
master AOI22x1_ASAP7_75t_L 34
master AOI22x1_ASAP7_75t_SL 6
master BUFx10_ASAP7_75t_L 106
master BUFx10_ASAP7_75t_SL 1
master BUFx12_ASAP7_75t_L 58
master BUFx12f_ASAP7_75t_L 401
master BUFx12f_ASAP7_75t_SL 9
master BUFx16f_ASAP7_75t_L 37
master BUFx24_ASAP7_75t_L 28
master BUFx2_ASAP7_75t_L 670
master BUFx2_ASAP7_75t_SL 130
master BUFx3_ASAP7_75t_L 296
master BUFx3_ASAP7_75t_SL 345
master BUFx4_ASAP7_75t_L 612
master BUFx4_ASAP7_75t_SL 14
master BUFx4f_ASAP7_75t_L 18
master BUFx4f_ASAP7_75t_SL 12
master BUFx5_ASAP7_75t_L 207
master BUFx5_ASAP7_75t_SL 20
master BUFx6f_ASAP7_75t_L 963
master BUFx6f_ASAP7_75t_SL 25
master BUFx8_ASAP7_75t_L 203
master BUFx8_ASAP7_75t_SL 4
master DECAPx10_ASAP7_75t_L 15572
master DECAPx10_ASAP7_75t_SL 797
master DECAPx1_ASAP7_75t_L 7533
master DECAPx1_ASAP7_75t_SL 543
master DECAPx2_ASAP7_75t_L 9824
master DECAPx2_ASAP7_75t_SL 731
master DECAPx4_ASAP7_75t_L 5467
master DECAPx4_ASAP7_75t_SL 389
master DECAPx6_ASAP7_75t_L 6643
master DECAPx6_ASAP7_75t_SL 457
master DFFASRHQNx1_ASAP7_75t_L 5
master DFFASRHQNx1_ASAP7_75t_SL 1
master FAx1_ASAP7_75t_L 5434
master FAx1_ASAP7_75t_SL 805
master FILLER_ASAP7_75t_L 16259
master FILLER_ASAP7_75t_SL 1267
master FILLERxp5_ASAP7_75t_L 22357
master FILLERxp5_ASAP7_75t_SL 1762
master HB2xp67_ASAP7_75t_L 150
master HB3xp67_ASAP7_75t_L 90
master HB4xp67_ASAP7_75t_L 144
master ICGx4_ASAP7_75t_L 136
master INVx1_ASAP7_75t_L 12492
master INVx1_ASAP7_75t_SL 1373
master INVx2_ASAP7_75t_L 367
master INVx2_ASAP7_75t_SL 407
master INVx3_ASAP7_75t_L 82
master INVx3_ASAP7_75t_SL 93
master INVx4_ASAP7_75t_L 27
master INVx4_ASAP7_75t_SL 61
master INVx5_ASAP7_75t_L 10
master INVx5_ASAP7_75t_SL 10
master INVx6_ASAP7_75t_L 9
master INVx6_ASAP7_75t_SL 11
master INVx8_ASAP7_75t_L 3
master INVx8_ASAP7_75t_SL 8
master MAJx2_ASAP7_75t_L 255
master MAJx2_ASAP7_75t_SL 89
master MAJx3_ASAP7_75t_SL 1
master NAND2x1_ASAP7_75t_L 1320
master NAND2x1_ASAP7_75t_SL 162
master NAND2x2_ASAP7_75t_L 5
master NAND2x2_ASAP7_75t_SL 2
master NOR2x1_ASAP7_75t_L 3118
master NOR2x1_ASAP7_75t_SL 82
master NOR2x2_ASAP7_75t_L 12
master NOR2x2_ASAP7_75t_SL 6
master OA211x2_ASAP7_75t_L 1046
master OA211x2_ASAP7_75t_SL 73
master OA21x2_ASAP7_75t_L 782
master OA21x2_ASAP7_75t_SL 116
master OA222x2_ASAP7_75t_L 2273
master OA222x2_ASAP7_75t_SL 15
master OA22x2_ASAP7_75t_L 955
master OA22x2_ASAP7_75t_SL 16
master OA331x1_ASAP7_75t_L 757
master OA331x1_ASAP7_75t_SL 92
master OA331x2_ASAP7_75t_L 10
master OA331x2_ASAP7_75t_SL 17
master OA332x1_ASAP7_75t_L 3001
master OA332x1_ASAP7_75t_SL 44
master OA332x2_ASAP7_75t_L 1
master OA332x2_ASAP7_75t_SL 4
master OA33x2_ASAP7_75t_L 266
master OA33x2_ASAP7_75t_SL 40
master OAI21x1_ASAP7_75t_L 644
master OAI21x1_ASAP7_75t_SL 54
master OAI22x1_ASAP7_75t_L 1731
master OAI22x1_ASAP7_75t_SL 8
master OR2x2_ASAP7_75t_L 1953
master OR2x2_ASAP7_75t_SL 328
master OR2x4_ASAP7_75t_L 32
master OR2x4_ASAP7_75t_SL 32
master OR2x6_ASAP7_75t_L 15
master OR2x6_ASAP7_75t_SL 5
master OR3x1_ASAP7_75t_L 407
master OR3x1_ASAP7_75t_SL 196
master OR3x2_ASAP7_75t_L 21
master OR3x2_ASAP7_75t_SL 28
master OR3x4_ASAP7_75t_L 14
master OR3x4_ASAP7_75t_SL 8
master OR4x1_ASAP7_75t_L 327
master OR4x1_ASAP7_75t_SL 128
master OR4x2_ASAP7_75t_L 8
master OR4x2_ASAP7_75t_SL 15
master OR5x1_ASAP7_75t_L 181
master OR5x1_ASAP7_75t_SL 86
master OR5x2_ASAP7_75t_SL 4
master SDFHx1_ASAP7_75t_L 14095
master SDFHx1_ASAP7_75t_SL 312
master SDFHx2_ASAP7_75t_L 701
master SDFHx2_ASAP7_75t_SL 129
master SDFHx3_ASAP7_75t_L 26
master SDFHx3_ASAP7_75t_SL 3
master SDFHx4_ASAP7_75t_L 45
master SDFHx4_ASAP7_75t_SL 84
master TAPCELL_ASAP7_75t_L 3404
master TIEHIx1_ASAP7_75t_L 424
master TIELOx1_ASAP7_75t_L 138
master XNOR2x1_ASAP7_75t_L 70
master XNOR2x1_ASAP7_75t_SL 12
master XNOR2x2_ASAP7_75t_L 438
master XNOR2x2_ASAP7_75t_SL 43
master XOR2x1_ASAP7_75t_L 113
master XOR2x1_ASAP7_75t_SL 4
master XOR2x2_ASAP7_75t_L 676
master XOR2x2_ASAP7_75t_SL 39
master fakeram7_256x32 2
master fakeregfile_64x64 6
