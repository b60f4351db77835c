# The output delay of m_enc_tlast taken off: the port is then an unconstrained endpoint.
unset_output_delay -clock core_clk [get_ports m_enc_tlast]
