+test=crc => +test=crc +then=a1_credits
+test=regs +then=config_mask,config_base,config_unset => +test=regs +then=config_mask,config_base,config_unset,a1_overrun
