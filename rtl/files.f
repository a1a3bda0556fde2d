rtl/evb_clock_gate.v
rtl/evb_sync.v
rtl/evb_reset_sync.v
rtl/evb_bunch_counter.v
rtl/evb_compressor.v
rtl/evb_apb_regs.v
rtl/evb_page_ram.v
rtl/evb_ingress.v
rtl/evb_arbiter.v
rtl/evb_alloc.v
rtl/evb_join.v
rtl/evb_sequencer.v
rtl/evb.v
