STIL 1.0;

Signals {
    "clk" In;
    "rst_n" In;
    "scan_en" In;
    "test_mode" In;
    "scan_in[0]" In { ScanIn; }
    "scan_out[0]" Out { ScanOut; }
}

SignalGroups {
    "inputs" = '"clk" + "rst_n" + "scan_en" + "test_mode" + "scan_in[0]"';
    "outputs" = '"scan_out[0]"';
    "clocks" = '"clk"';
    "scan_ins" = '"scan_in[0]"';
    "scan_outs" = '"scan_out[0]"';
    "resets" = '"rst_n"';
}

Pattern "pdc_patterns" {
    W "tester_40ns";
}
