# Written by scripts/base_fingerprint.py from the final DEF of signoff-12 on commit 6b2d085 (sha256 4e018f7bcb205fbc)
units 1000
die 0 0 196776 140554
components 182612 a0b14f9c3dd14d829d97789f8d11a96273e6136eadb0f39d37e71adc624f36a0
pin_shapes 334 f27c7f14e718c00c54dcfb2134fb7330b95428a1668c9222d9ab2201fe9303bf
master AND2x2_ASAP7_75t_L 3002
master AND2x2_ASAP7_75t_SL 424
master AND2x4_ASAP7_75t_L 40
master AND2x4_ASAP7_75t_SL 60
master AND2x6_ASAP7_75t_L 9
master AND2x6_ASAP7_75t_SL 8
master AND3x1_ASAP7_75t_L 587
master AND3x1_ASAP7_75t_SL 200
master AND3x2_ASAP7_75t_L 10
master AND3x2_ASAP7_75t_SL 35
master AND3x4_ASAP7_75t_L 16
master AND3x4_ASAP7_75t_SL 5
master AND4x1_ASAP7_75t_L 396
master AND4x1_ASAP7_75t_SL 97
master AND4x2_ASAP7_75t_L 7
master AND4x2_ASAP7_75t_SL 18
master AND5x1_ASAP7_75t_L 577
master AND5x1_ASAP7_75t_SL 93
master AND5x2_ASAP7_75t_L 7
master AND5x2_ASAP7_75t_SL 1
master AO21x1_ASAP7_75t_L 3443
master AO21x1_ASAP7_75t_SL 448
master AO21x2_ASAP7_75t_L 88
master AO21x2_ASAP7_75t_SL 219
master AO221x1_ASAP7_75t_L 1208
master AO221x1_ASAP7_75t_SL 184
master AO221x2_ASAP7_75t_L 3
master AO221x2_ASAP7_75t_SL 24
master AO222x2_ASAP7_75t_L 1663
master AO222x2_ASAP7_75t_SL 84
master AO22x1_ASAP7_75t_L 45
master AO22x1_ASAP7_75t_SL 17
master AO22x2_ASAP7_75t_L 1
master AO22x2_ASAP7_75t_SL 8
master AO32x1_ASAP7_75t_L 8025
master AO32x1_ASAP7_75t_SL 831
master AO32x2_ASAP7_75t_L 59
master AO32x2_ASAP7_75t_SL 79
master AO331x1_ASAP7_75t_L 427
master AO331x1_ASAP7_75t_SL 84
master AO331x2_ASAP7_75t_L 1
master AO331x2_ASAP7_75t_SL 22
master AO332x1_ASAP7_75t_L 1936
master AO332x1_ASAP7_75t_SL 131
master AO332x2_ASAP7_75t_L 1
master AO332x2_ASAP7_75t_SL 11
master AO33x2_ASAP7_75t_L 332
master AO33x2_ASAP7_75t_SL 112
master AOI211x1_ASAP7_75t_L 17
master AOI211x1_ASAP7_75t_SL 1
master AOI21x1_ASAP7_75t_L 187
master AOI21x1_ASAP7_75t_SL 53
master AOI221x1_ASAP7_75t_SL 1
master AOI22x1_ASAP7_75t_L 32
master AOI22x1_ASAP7_75t_SL 8
master BUFx10_ASAP7_75t_L 103
master BUFx10_ASAP7_75t_SL 1
master BUFx12_ASAP7_75t_L 56
master BUFx12f_ASAP7_75t_L 407
master BUFx12f_ASAP7_75t_SL 21
master BUFx16f_ASAP7_75t_L 48
master BUFx16f_ASAP7_75t_SL 6
master BUFx24_ASAP7_75t_L 19
master BUFx2_ASAP7_75t_L 626
master BUFx2_ASAP7_75t_SL 184
master BUFx3_ASAP7_75t_L 215
master BUFx3_ASAP7_75t_SL 380
master BUFx4_ASAP7_75t_L 589
master BUFx4_ASAP7_75t_SL 44
master BUFx4f_ASAP7_75t_L 15
master BUFx4f_ASAP7_75t_SL 10
master BUFx5_ASAP7_75t_L 211
master BUFx5_ASAP7_75t_SL 18
master BUFx6f_ASAP7_75t_L 957
master BUFx6f_ASAP7_75t_SL 45
master BUFx8_ASAP7_75t_L 197
master BUFx8_ASAP7_75t_SL 3
master CKINVDCx16_ASAP7_75t_L 1
master CKINVDCx20_ASAP7_75t_L 1
master DECAPx10_ASAP7_75t_L 15203
master DECAPx10_ASAP7_75t_SL 1144
master DECAPx1_ASAP7_75t_L 7204
master DECAPx1_ASAP7_75t_SL 924
master DECAPx2_ASAP7_75t_L 9411
master DECAPx2_ASAP7_75t_SL 1073
master DECAPx4_ASAP7_75t_L 5245
master DECAPx4_ASAP7_75t_SL 616
master DECAPx6_ASAP7_75t_L 6390
master DECAPx6_ASAP7_75t_SL 686
master DFFASRHQNx1_ASAP7_75t_L 5
master DFFASRHQNx1_ASAP7_75t_SL 1
master FAx1_ASAP7_75t_L 5094
master FAx1_ASAP7_75t_SL 1145
master FILLER_ASAP7_75t_L 15551
master FILLER_ASAP7_75t_SL 1895
master FILLERxp5_ASAP7_75t_L 21463
master FILLERxp5_ASAP7_75t_SL 3012
master HB2xp67_ASAP7_75t_L 146
master HB3xp67_ASAP7_75t_L 90
master HB4xp67_ASAP7_75t_L 144
master ICGx4_ASAP7_75t_L 136
master INVx11_ASAP7_75t_SL 2
master INVx13_ASAP7_75t_L 1
master INVx13_ASAP7_75t_SL 1
master INVx1_ASAP7_75t_L 11868
master INVx1_ASAP7_75t_SL 1887
master INVx2_ASAP7_75t_L 254
master INVx2_ASAP7_75t_SL 589
master INVx3_ASAP7_75t_L 58
master INVx3_ASAP7_75t_SL 126
master INVx4_ASAP7_75t_L 22
master INVx4_ASAP7_75t_SL 78
master INVx5_ASAP7_75t_L 9
master INVx5_ASAP7_75t_SL 22
master INVx6_ASAP7_75t_L 10
master INVx6_ASAP7_75t_SL 14
master INVx8_ASAP7_75t_L 4
master INVx8_ASAP7_75t_SL 6
master MAJx2_ASAP7_75t_L 219
master MAJx2_ASAP7_75t_SL 125
master MAJx3_ASAP7_75t_SL 1
master NAND2x1_ASAP7_75t_L 1232
master NAND2x1_ASAP7_75t_SL 247
master NAND2x2_ASAP7_75t_L 4
master NAND2x2_ASAP7_75t_SL 6
master NOR2x1_ASAP7_75t_L 3063
master NOR2x1_ASAP7_75t_SL 130
master NOR2x2_ASAP7_75t_L 12
master NOR2x2_ASAP7_75t_SL 13
master OA211x2_ASAP7_75t_L 967
master OA211x2_ASAP7_75t_SL 152
master OA21x2_ASAP7_75t_L 728
master OA21x2_ASAP7_75t_SL 170
master OA222x2_ASAP7_75t_L 2221
master OA222x2_ASAP7_75t_SL 67
master OA22x2_ASAP7_75t_L 917
master OA22x2_ASAP7_75t_SL 54
master OA331x1_ASAP7_75t_L 724
master OA331x1_ASAP7_75t_SL 129
master OA331x2_ASAP7_75t_L 5
master OA331x2_ASAP7_75t_SL 18
master OA332x1_ASAP7_75t_L 2910
master OA332x1_ASAP7_75t_SL 136
master OA332x2_ASAP7_75t_L 1
master OA332x2_ASAP7_75t_SL 3
master OA33x2_ASAP7_75t_L 242
master OA33x2_ASAP7_75t_SL 64
master OAI21x1_ASAP7_75t_L 632
master OAI21x1_ASAP7_75t_SL 66
master OAI22x1_ASAP7_75t_L 1718
master OAI22x1_ASAP7_75t_SL 21
master OR2x2_ASAP7_75t_L 1773
master OR2x2_ASAP7_75t_SL 488
master OR2x4_ASAP7_75t_L 15
master OR2x4_ASAP7_75t_SL 59
master OR2x6_ASAP7_75t_L 15
master OR2x6_ASAP7_75t_SL 15
master OR3x1_ASAP7_75t_L 377
master OR3x1_ASAP7_75t_SL 222
master OR3x2_ASAP7_75t_L 16
master OR3x2_ASAP7_75t_SL 37
master OR3x4_ASAP7_75t_L 8
master OR3x4_ASAP7_75t_SL 14
master OR4x1_ASAP7_75t_L 332
master OR4x1_ASAP7_75t_SL 121
master OR4x2_ASAP7_75t_L 8
master OR4x2_ASAP7_75t_SL 17
master OR5x1_ASAP7_75t_L 182
master OR5x1_ASAP7_75t_SL 84
master OR5x2_ASAP7_75t_L 1
master OR5x2_ASAP7_75t_SL 4
master SDFHx1_ASAP7_75t_L 13906
master SDFHx1_ASAP7_75t_SL 454
master SDFHx2_ASAP7_75t_L 610
master SDFHx2_ASAP7_75t_SL 260
master SDFHx3_ASAP7_75t_L 50
master SDFHx3_ASAP7_75t_SL 4
master SDFHx4_ASAP7_75t_L 42
master SDFHx4_ASAP7_75t_SL 69
master TAPCELL_ASAP7_75t_L 3404
master TIEHIx1_ASAP7_75t_L 424
master TIELOx1_ASAP7_75t_L 138
master XNOR2x1_ASAP7_75t_L 73
master XNOR2x1_ASAP7_75t_SL 21
master XNOR2x2_ASAP7_75t_L 395
master XNOR2x2_ASAP7_75t_SL 74
master XOR2x1_ASAP7_75t_L 125
master XOR2x1_ASAP7_75t_SL 13
master XOR2x2_ASAP7_75t_L 601
master XOR2x2_ASAP7_75t_SL 93
master fakeram7_256x32 2
master fakeregfile_64x64 6
