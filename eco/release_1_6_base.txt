# Written by scripts/base_fingerprint.py from the final DEF of signoff-14 on commit 9be79fd (sha256 4606f3ecd7c1778b)
units 1000
die 0 0 196776 140554
components 182323 6608a80f8f0ad2c49e1e75e519f313cef25bdfcab5a105f8a33d84eef29abeb1
pin_shapes 334 f27c7f14e718c00c54dcfb2134fb7330b95428a1668c9222d9ab2201fe9303bf
master AND2x2_ASAP7_75t_L 2925
master AND2x2_ASAP7_75t_SL 510
master AND2x4_ASAP7_75t_L 45
master AND2x4_ASAP7_75t_SL 45
master AND2x6_ASAP7_75t_L 10
master AND2x6_ASAP7_75t_SL 11
master AND3x1_ASAP7_75t_L 656
master AND3x1_ASAP7_75t_SL 202
master AND3x2_ASAP7_75t_L 22
master AND3x2_ASAP7_75t_SL 50
master AND3x4_ASAP7_75t_L 12
master AND3x4_ASAP7_75t_SL 13
master AND4x1_ASAP7_75t_L 418
master AND4x1_ASAP7_75t_SL 93
master AND4x2_ASAP7_75t_L 6
master AND4x2_ASAP7_75t_SL 21
master AND5x1_ASAP7_75t_L 530
master AND5x1_ASAP7_75t_SL 85
master AND5x2_ASAP7_75t_L 13
master AND5x2_ASAP7_75t_SL 7
master AO21x1_ASAP7_75t_L 3372
master AO21x1_ASAP7_75t_SL 457
master AO21x2_ASAP7_75t_L 59
master AO21x2_ASAP7_75t_SL 384
master AO221x1_ASAP7_75t_L 1141
master AO221x1_ASAP7_75t_SL 153
master AO221x2_ASAP7_75t_L 12
master AO221x2_ASAP7_75t_SL 35
master AO222x2_ASAP7_75t_L 1362
master AO222x2_ASAP7_75t_SL 97
master AO22x1_ASAP7_75t_L 55
master AO22x1_ASAP7_75t_SL 30
master AO22x2_ASAP7_75t_L 1
master AO22x2_ASAP7_75t_SL 23
master AO32x1_ASAP7_75t_L 8300
master AO32x1_ASAP7_75t_SL 736
master AO32x2_ASAP7_75t_L 58
master AO32x2_ASAP7_75t_SL 115
master AO331x1_ASAP7_75t_L 434
master AO331x1_ASAP7_75t_SL 96
master AO331x2_ASAP7_75t_L 6
master AO331x2_ASAP7_75t_SL 25
master AO332x1_ASAP7_75t_L 1682
master AO332x1_ASAP7_75t_SL 121
master AO332x2_ASAP7_75t_L 1
master AO332x2_ASAP7_75t_SL 13
master AO33x2_ASAP7_75t_L 341
master AO33x2_ASAP7_75t_SL 81
master AOI211x1_ASAP7_75t_L 21
master AOI21x1_ASAP7_75t_L 158
master AOI21x1_ASAP7_75t_SL 77
master AOI221x1_ASAP7_75t_L 1
master AOI221x1_ASAP7_75t_SL 2
master AOI22x1_ASAP7_75t_L 58
master AOI22x1_ASAP7_75t_SL 11
master BUFx10_ASAP7_75t_L 247
master BUFx10_ASAP7_75t_SL 6
master BUFx12_ASAP7_75t_L 29
master BUFx12f_ASAP7_75t_L 391
master BUFx12f_ASAP7_75t_SL 28
master BUFx16f_ASAP7_75t_L 43
master BUFx16f_ASAP7_75t_SL 8
master BUFx24_ASAP7_75t_L 63
master BUFx24_ASAP7_75t_SL 3
master BUFx2_ASAP7_75t_L 719
master BUFx2_ASAP7_75t_SL 164
master BUFx3_ASAP7_75t_L 388
master BUFx3_ASAP7_75t_SL 278
master BUFx4_ASAP7_75t_L 568
master BUFx4_ASAP7_75t_SL 26
master BUFx4f_ASAP7_75t_L 26
master BUFx4f_ASAP7_75t_SL 15
master BUFx5_ASAP7_75t_L 190
master BUFx5_ASAP7_75t_SL 52
master BUFx6f_ASAP7_75t_L 808
master BUFx6f_ASAP7_75t_SL 64
master BUFx8_ASAP7_75t_L 157
master BUFx8_ASAP7_75t_SL 5
master CKINVDCx16_ASAP7_75t_L 1
master CKINVDCx20_ASAP7_75t_L 2
master CKINVDCx20_ASAP7_75t_SL 1
master CKINVDCx8_ASAP7_75t_SL 1
master DECAPx10_ASAP7_75t_L 14945
master DECAPx10_ASAP7_75t_SL 1324
master DECAPx1_ASAP7_75t_L 7162
master DECAPx1_ASAP7_75t_SL 908
master DECAPx2_ASAP7_75t_L 9387
master DECAPx2_ASAP7_75t_SL 1162
master DECAPx4_ASAP7_75t_L 5217
master DECAPx4_ASAP7_75t_SL 627
master DECAPx6_ASAP7_75t_L 6245
master DECAPx6_ASAP7_75t_SL 738
master DFFASRHQNx1_ASAP7_75t_L 5
master DFFASRHQNx1_ASAP7_75t_SL 1
master FAx1_ASAP7_75t_L 4956
master FAx1_ASAP7_75t_SL 1339
master FILLER_ASAP7_75t_L 15705
master FILLER_ASAP7_75t_SL 1918
master FILLERxp5_ASAP7_75t_L 21396
master FILLERxp5_ASAP7_75t_SL 2683
master HB2xp67_ASAP7_75t_L 136
master HB3xp67_ASAP7_75t_L 160
master HB4xp67_ASAP7_75t_L 116
master ICGx4_ASAP7_75t_L 136
master INVx11_ASAP7_75t_L 1
master INVx11_ASAP7_75t_SL 1
master INVx13_ASAP7_75t_L 1
master INVx13_ASAP7_75t_SL 3
master INVx1_ASAP7_75t_L 11988
master INVx1_ASAP7_75t_SL 1771
master INVx2_ASAP7_75t_L 233
master INVx2_ASAP7_75t_SL 555
master INVx3_ASAP7_75t_L 25
master INVx3_ASAP7_75t_SL 111
master INVx4_ASAP7_75t_L 13
master INVx4_ASAP7_75t_SL 64
master INVx5_ASAP7_75t_L 7
master INVx5_ASAP7_75t_SL 30
master INVx6_ASAP7_75t_L 3
master INVx6_ASAP7_75t_SL 25
master INVx8_ASAP7_75t_SL 6
master MAJx2_ASAP7_75t_L 215
master MAJx2_ASAP7_75t_SL 149
master NAND2x1_ASAP7_75t_L 1184
master NAND2x1_ASAP7_75t_SL 233
master NAND2x2_ASAP7_75t_L 3
master NAND2x2_ASAP7_75t_SL 7
master NOR2x1_ASAP7_75t_L 2975
master NOR2x1_ASAP7_75t_SL 165
master NOR2x2_ASAP7_75t_L 12
master NOR2x2_ASAP7_75t_SL 7
master NOR3x1_ASAP7_75t_SL 1
master OA211x2_ASAP7_75t_L 928
master OA211x2_ASAP7_75t_SL 122
master OA21x2_ASAP7_75t_L 703
master OA21x2_ASAP7_75t_SL 175
master OA222x2_ASAP7_75t_L 2592
master OA222x2_ASAP7_75t_SL 17
master OA22x2_ASAP7_75t_L 974
master OA22x2_ASAP7_75t_SL 39
master OA331x1_ASAP7_75t_L 601
master OA331x1_ASAP7_75t_SL 145
master OA331x2_ASAP7_75t_L 2
master OA331x2_ASAP7_75t_SL 23
master OA332x1_ASAP7_75t_L 3195
master OA332x1_ASAP7_75t_SL 81
master OA332x2_ASAP7_75t_L 1
master OA332x2_ASAP7_75t_SL 7
master OA33x2_ASAP7_75t_L 182
master OA33x2_ASAP7_75t_SL 88
master OAI21x1_ASAP7_75t_L 503
master OAI21x1_ASAP7_75t_SL 95
master OAI22x1_ASAP7_75t_L 1587
master OAI22x1_ASAP7_75t_SL 16
master OR2x2_ASAP7_75t_L 1988
master OR2x2_ASAP7_75t_SL 396
master OR2x4_ASAP7_75t_L 20
master OR2x4_ASAP7_75t_SL 104
master OR2x6_ASAP7_75t_L 11
master OR2x6_ASAP7_75t_SL 47
master OR3x1_ASAP7_75t_L 456
master OR3x1_ASAP7_75t_SL 236
master OR3x2_ASAP7_75t_L 16
master OR3x2_ASAP7_75t_SL 27
master OR3x4_ASAP7_75t_L 12
master OR3x4_ASAP7_75t_SL 35
master OR4x1_ASAP7_75t_L 256
master OR4x1_ASAP7_75t_SL 166
master OR4x2_ASAP7_75t_L 10
master OR4x2_ASAP7_75t_SL 14
master OR5x1_ASAP7_75t_L 179
master OR5x1_ASAP7_75t_SL 85
master OR5x2_ASAP7_75t_L 1
master OR5x2_ASAP7_75t_SL 2
master SDFHx1_ASAP7_75t_L 13805
master SDFHx1_ASAP7_75t_SL 433
master SDFHx2_ASAP7_75t_L 724
master SDFHx2_ASAP7_75t_SL 164
master SDFHx3_ASAP7_75t_L 18
master SDFHx3_ASAP7_75t_SL 15
master SDFHx4_ASAP7_75t_L 49
master SDFHx4_ASAP7_75t_SL 191
master TAPCELL_ASAP7_75t_L 3404
master TIEHIx1_ASAP7_75t_L 424
master TIELOx1_ASAP7_75t_L 70
master XNOR2x1_ASAP7_75t_L 94
master XNOR2x1_ASAP7_75t_SL 21
master XNOR2x2_ASAP7_75t_L 395
master XNOR2x2_ASAP7_75t_SL 65
master XOR2x1_ASAP7_75t_L 95
master XOR2x1_ASAP7_75t_SL 25
master XOR2x2_ASAP7_75t_L 591
master XOR2x2_ASAP7_75t_SL 66
master fakeram7_256x32 2
master fakeregfile_64x64 6
