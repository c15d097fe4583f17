# Reset nets of the APB side that lose request field flip-flops in release 1.4
# and are routed again below met4; they may gain no wiring there
net5325
net11339
