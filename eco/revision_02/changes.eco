# revision 0x02: bit 0 goes from 1 to 0 and bit 1 from 0 to 1, each bit's loads onto the other tie of its pair
loads u_config.u_revision.g_bit[0].high u_config.u_revision.g_bit[0].low
loads u_config.u_revision.g_bit[1].low u_config.u_revision.g_bit[1].high
