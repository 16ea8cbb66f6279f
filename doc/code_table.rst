Code table
----------

The parity-check matrix has 12 layers and 100 block columns of 96 x 96 circulants.
A shift s at layer l and block column c connects check i of layer l to variable 96c + ((i + s) mod 96),
and a dash marks an all-zero block.
Every block column is in three layers, no two of them cyclically adjacent, and every layer holds 25 block columns.
No two block columns close a 4-cycle, so the girth is 6, and the parity part (block columns 88 to 99) is invertible over GF(2).

Shifts
~~~~~~

Rows are block columns and columns are layers.

======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
column  0   1   2   3   4   5   6   7   8   9   10  11
======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
0       -   -   -   -   29  -   29  -   -   38  -   -
1       -   -   -   10  -   -   63  -   -   -   26  -
2       22  -   3   -   37  -   -   -   -   -   -   -
3       -   -   -   -   17  -   -   -   81  -   -   17
4       -   -   -   -   74  -   -   79  -   -   77  -
5       -   40  -   3   -   -   -   -   13  -   -   -
6       -   -   7   -   -   -   -   -   -   63  -   58
7       -   -   20  -   -   -   33  -   12  -   -   -
8       -   -   -   -   94  -   -   58  -   -   -   91
9       -   -   -   -   -   94  -   16  -   -   -   40
10      12  -   -   -   53  -   -   -   -   -   92  -
11      -   -   -   64  -   93  -   9   -   -   -   -
12      -   -   -   64  -   -   9   -   -   -   32  -
13      -   7   -   -   -   -   78  -   -   -   -   38
14      -   57  -   -   -   -   -   -   18  -   -   82
15      -   78  -   -   -   -   -   56  -   -   95  -
16      75  -   -   -   -   -   68  -   -   -   86  -
17      -   -   -   -   -   10  -   55  -   -   70  -
18      -   -   82  -   94  -   -   -   80  -   -   -
19      -   -   -   21  -   78  -   -   -   -   31  -
20      31  -   3   -   -   -   -   -   -   28  -   -
21      -   -   1   -   -   -   38  -   -   -   -   16
22      -   -   75  -   -   -   -   55  -   -   26  -
23      -   4   -   -   -   -   -   18  -   -   -   15
24      -   -   -   88  -   53  -   9   -   -   -   -
25      -   54  -   -   -   -   2   -   -   15  -   -
26      -   41  -   -   -   -   -   76  -   83  -   -
27      11  -   -   -   44  -   50  -   -   -   -   -
28      -   38  -   -   -   -   -   19  -   -   68  -
29      -   -   -   16  -   78  -   -   -   7   -   -
30      -   90  -   -   -   87  -   -   -   48  -   -
31      49  -   89  -   -   35  -   -   -   -   -   -
32      84  -   72  -   -   -   29  -   -   -   -   -
33      -   -   94  -   -   -   -   60  -   18  -   -
34      -   18  -   -   66  -   50  -   -   -   -   -
35      -   -   -   -   -   3   -   4   -   31  -   -
36      -   -   71  -   -   -   -   -   81  -   -   38
37      -   -   56  -   94  -   72  -   -   -   -   -
38      59  -   -   -   -   -   37  -   -   -   72  -
39      -   -   -   80  -   11  -   -   93  -   -   -
40      -   -   -   15  -   -   -   91  -   -   -   10
41      74  -   -   -   -   -   -   30  -   85  -   -
42      -   63  -   -   -   -   -   -   13  -   -   0
43      -   -   -   48  -   73  -   -   -   -   -   56
44      -   7   -   -   -   -   -   -   26  -   -   17
45      68  -   61  -   -   -   -   -   -   83  -   -
46      -   -   35  -   9   -   -   -   10  -   -   -
47      68  -   -   -   -   22  -   -   -   1   -   -
48      -   75  -   -   -   -   -   -   76  -   81  -
49      -   -   -   15  -   -   34  -   -   38  -   -
50      -   26  -   -   -   62  -   -   -   -   1   -
51      51  -   -   -   41  -   -   -   -   37  -   -
52      22  -   38  -   -   26  -   -   -   -   -   -
53      -   -   -   -   -   5   -   -   -   2   -   94
54      -   -   60  -   70  -   55  -   -   -   -   -
55      -   31  -   -   -   -   56  -   -   -   -   11
56      -   -   -   -   91  -   -   -   33  -   45  -
57      -   52  -   -   63  -   -   -   23  -   -   -
58      -   54  -   -   13  -   -   6   -   -   -   -
59      84  -   -   -   -   -   25  -   -   90  -   -
60      78  -   -   73  -   -   -   67  -   -   -   -
61      -   -   -   -   -   -   60  -   58  -   61  -
62      44  -   -   30  -   -   28  -   -   -   -   -
63      -   -   17  -   92  -   -   -   0   -   -   -
64      -   -   45  -   -   25  -   -   -   77  -   -
65      15  -   -   -   -   -   -   -   68  -   18  -
66      -   -   -   -   -   1   -   -   70  -   10  -
67      -   -   -   54  -   -   -   -   20  -   -   45
68      -   -   -   25  -   7   -   60  -   -   -   -
69      -   6   -   -   18  -   39  -   -   -   -   -
70      -   40  -   2   -   -   -   -   70  -   -   -
71      -   -   -   -   -   -   59  -   9   -   20  -
72      36  -   -   68  -   -   -   -   57  -   -   -
73      -   -   -   24  -   -   27  -   -   81  -   -
74      -   28  -   57  -   -   -   -   -   -   -   69
75      -   -   -   88  -   14  -   -   -   56  -   -
76      15  -   40  -   88  -   -   -   -   -   -   -
77      -   -   -   -   74  -   -   27  -   -   55  -
78      7   -   59  -   -   -   -   -   -   23  -   -
79      -   -   -   -   17  -   85  -   -   -   -   26
80      -   77  -   66  -   -   -   -   -   14  -   -
81      5   -   -   -   44  -   -   -   -   -   23  -
82      -   -   61  -   -   21  -   -   -   90  -   -
83      29  -   -   -   -   16  -   -   -   -   62  -
84      -   -   82  -   -   73  -   27  -   -   -   -
85      74  -   61  -   -   -   -   14  -   -   -   -
86      -   -   -   -   41  -   -   -   25  -   -   42
87      -   37  -   4   -   -   -   24  -   -   -   -
88      -   -   45  -   -   44  -   -   -   -   -   24
89      -   -   31  -   -   -   -   -   53  -   -   31
90      -   -   -   13  -   -   81  -   -   -   -   46
91      -   66  -   -   -   -   -   87  -   -   74  -
92      -   -   -   -   61  -   -   -   -   66  -   9
93      33  -   -   -   -   23  -   -   -   -   10  -
94      17  -   -   -   -   -   -   90  -   63  -   -
95      -   79  -   -   -   -   -   -   11  -   -   22
96      -   -   -   63  -   -   -   -   40  -   -   62
97      -   -   -   62  -   -   41  -   -   -   54  -
98      -   46  -   -   23  -   -   -   -   1   -   -
99      -   -   -   -   -   94  -   83  -   -   6   -
======  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

Column order
~~~~~~~~~~~~

Each layer reads its block columns in the order below, position 0 first.
A block column shared with layer l + 2 is read there at a position no earlier than in layer l
(at most three earlier in layers 0 and 1, after the iteration boundary's hold),
so its write-back from layer l has landed before layer l + 2 reads it and the pipeline never waits.

=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
layer  0   1   2   3   4   5   6   7   8   9   10  11  12  13  14  15  16  17  18  19  20  21  22  23  24
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
0      47  31  41  2   45  38  78  32  52  27  62  81  10  65  20  76  60  51  85  16  93  94  59  72  83
1      14  5   26  70  87  69  34  91  42  30  57  13  15  80  25  44  50  74  58  95  48  28  98  23  55
2      36  46  18  54  45  2   31  21  88  37  33  63  6   32  78  89  52  84  82  64  76  85  7   22  20
3      72  29  96  11  70  43  49  75  68  5   19  67  87  1   97  24  39  12  60  80  73  74  40  62  90
4      34  98  0   4   46  56  3   69  27  18  10  92  79  37  63  77  58  2   51  54  8   76  81  57  86
5      83  47  53  11  64  35  88  93  17  31  50  9   84  29  43  99  66  24  82  19  52  75  68  39  30
6      16  73  38  32  71  0   90  21  55  27  49  7   59  61  13  97  34  62  1   12  37  79  69  54  25
7      85  26  22  11  94  41  40  15  23  58  91  4   35  9   8   87  99  33  28  77  84  60  24  17  68
8      42  96  46  95  86  56  48  71  36  3   18  89  57  61  39  65  66  63  72  5   14  67  44  7   70
9      51  82  53  78  26  80  47  20  6   94  73  29  25  98  64  30  59  35  49  92  41  33  0   45  75
10     17  10  1   81  16  38  50  91  28  22  4   48  83  99  77  65  12  97  93  71  66  56  61  15  19
11     13  55  79  14  9   96  21  53  42  43  3   44  90  67  74  86  88  40  89  8   95  23  36  6   92
=====  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
