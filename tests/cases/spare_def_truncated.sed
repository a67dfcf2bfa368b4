# deliberate bad input: the final bank layout cut off in its NETS section, for the spare check
/^END NETS/,$d
