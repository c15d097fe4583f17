name,figure,value
fec_decoder,bench_line_words_per_kcycle,1000
fec_decoder,cell_area_um2,516706
fec_decoder,core_area_um2,5.84999e+06
fec_decoder,die_area_um2,5.91984e+06
fec_decoder,excepted_endpoints,5450
fec_decoder,exceptions,12
fec_decoder,hold_slack_ns,0.094655
fec_decoder,max_delays_ns,52.8
fec_decoder,period_ns,12.8
fec_decoder,power_mw,127.172
fec_decoder,setup_slack_ns,0.838718
fec_decoder,synth_cells,37606
fec_decoder,timed_endpoints,35378
fec_decoder,wire_length_um,2.46868e+06
fec_decoder_rehearsal,bench_line_words_per_kcycle,1000
fec_decoder_rehearsal,cell_area_um2,516703
fec_decoder_rehearsal,core_area_um2,5.84999e+06
fec_decoder_rehearsal,die_area_um2,5.91984e+06
fec_decoder_rehearsal,excepted_endpoints,5484
fec_decoder_rehearsal,exceptions,12
fec_decoder_rehearsal,hold_slack_ns,0.095196
fec_decoder_rehearsal,max_delays_ns,52.8
fec_decoder_rehearsal,period_ns,12.8
fec_decoder_rehearsal,power_mw,127.174
fec_decoder_rehearsal,setup_slack_ns,0.839066
fec_decoder_rehearsal,synth_cells,37971
fec_decoder_rehearsal,timed_endpoints,35410
fec_decoder_rehearsal,wire_length_um,2.46618e+06
fec_decoder_upset,bench_line_words_per_kcycle,1000
fec_decoder_upset,cell_area_um2,495212
fec_decoder_upset,core_area_um2,5.84999e+06
fec_decoder_upset,die_area_um2,5.91984e+06
fec_decoder_upset,excepted_endpoints,5442
fec_decoder_upset,exceptions,12
fec_decoder_upset,hold_slack_ns,0.103125
fec_decoder_upset,max_delays_ns,52.8
fec_decoder_upset,period_ns,12.8
fec_decoder_upset,power_mw,124.563
fec_decoder_upset,setup_slack_ns,0.508739
fec_decoder_upset,synth_cells,37849
fec_decoder_upset,timed_endpoints,34949
fec_decoder_upset,wire_length_um,2.31748e+06
