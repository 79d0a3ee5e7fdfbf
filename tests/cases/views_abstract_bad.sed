s/^  SIZE 2589.6 BY 1735.02 ;$/  SIZE 2589.6 BY 1740 ;/
/^  PIN result_valid$/,/^  END result_valid$/d
/^  PIN sample_valid$/,/^  END sample_valid$/s/^      LAYER Metal3 ;$/      LAYER Metal2 ;/
/^  PIN slot_strobe$/,/^  END slot_strobe$/s/^        RECT  2588.88 \([0-9.]*\) 2589.6 /        RECT  2400 \1 2400.72 /
/^  PIN VDD$/,/^  END VDD$/s/^      LAYER TopMetal1 ;$/      LAYER Metal5 ;/
/^    LAYER Metal3 ;$/{
n
s/1735.02 ;$/1000 ;/
}
/^  OBS$/a\
    LAYER TopMetal2 ;\
     RECT  1000 1000 1010 1010 ;
