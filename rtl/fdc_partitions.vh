// Lane count of the build, which a configuration sets as a define; the release build has six.
`ifndef FDC_PARTITIONS
`define FDC_PARTITIONS 6
`endif
