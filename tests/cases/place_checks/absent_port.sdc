# An input delay on m_axi_awvalid: the read master has no write channel, so no such port exists.
set_input_delay -clock core_clk -max 480 [get_ports m_axi_awvalid]
