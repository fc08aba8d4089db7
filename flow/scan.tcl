proc scan_twin {master_name} {
    if {[regsub {__(df|edf)} $master_name {__s\1} twin]} { return $twin }
    return ""
}
