FREQUENCY PORT "clock" 100 MHZ;
