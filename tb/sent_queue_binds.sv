bind ICGx1_ASAP7_75t_R sent_queue_gate_probe u_gate_watch (.ENA(ENA), .GCLK(GCLK));
bind inv_engine sent_queue_port_probe u_port_watch (.snoop_valid(snoop_valid), .rst_n(rst_n));
bind engine_sent_queue sent_queue_marker u_queue_marker ();
