# Scan flop twins

# Name the scan flop that replaces a plain flop, or nothing for other cells.
# The kit update bans the SLVT x1 scan flops, so SLVT flops get the x2 twin.
proc scan_twin {master} {
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> edge drive flavour]} {
        return ""
    }
    if {$flavour eq "SL" && $drive == 1} {
        set drive 2
    }
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
}
