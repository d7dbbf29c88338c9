FREQUENCY PORT "ref_clock" 125 MHZ;
