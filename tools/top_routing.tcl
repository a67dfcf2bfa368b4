# laypnr: the repairs after global routing leave nets into and over the banks alone unless a limit asks
set_signoff_parts -noise_cures 0
