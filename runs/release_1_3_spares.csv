name,master,implements,phase
spare_3_0_flop,DFFHQNx1_ASAP7_75t_L,"u_regfile.irq_line",inverted
spare_3_0_ao22,AO22x1_ASAP7_75t_L,"scan multiplexer of u_regfile.irq_line",-
spare_3_0_inv_a,INVx1_ASAP7_75t_L,"scan enable complement of u_regfile.irq_line",-
spare_3_0_nor,NOR2x1_ASAP7_75t_L,"irq_line next value",-
spare_3_0_inv_b,INVx1_ASAP7_75t_L,"irq_line next value complement",-
spare_3_0_nand,NAND2x1_ASAP7_75t_L,"acc_rdata[0] read value of the other registers",-
spare_3_0_oai21,OAI21x1_ASAP7_75t_L,"acc_rdata[0] read term without VERSION",-
spare_4_0_flop,DFFHQNx1_ASAP7_75t_L,"u_regfile.irq_mask",true
spare_4_0_ao22,AO22x1_ASAP7_75t_L,"scan multiplexer of u_regfile.irq_mask",-
spare_4_0_inv_a,INVx1_ASAP7_75t_L,"scan enable complement of u_regfile.irq_mask",-
spare_4_0_nand,NAND2x1_ASAP7_75t_L,"irq_line enable: not(not rst and not irq_mask)",-
spare_4_0_nor,NOR2x1_ASAP7_75t_L,"irq_mask next value",-
spare_4_0_oai21,OAI21x1_ASAP7_75t_L,"acc_rdata[1] read term at VERSION, complement",-
spare_4_0_inv_b,INVx1_ASAP7_75t_L,"acc_rdata[1] read term at VERSION",-
spare_5_0_nand,NAND2x1_ASAP7_75t_L,"irq_mask set: not(write_ctrl and wdata[5])",-
spare_5_0_ao22,AO22x1_ASAP7_75t_L,"irq_mask clear or hold term",-
spare_2_0_nor,NOR2x1_ASAP7_75t_L,"CTRL read of irq_mask",-
spare_2_0_ao22,AO22x1_ASAP7_75t_L,"acc_rdata[5] next value",-
