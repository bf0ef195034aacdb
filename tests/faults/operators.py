import ast
import io
import keyword
import re
import tokenize

# python operators

COMPARISON_TWINS = {"<": "<=", "<=": "<", ">": ">=", ">=": ">", "==": "!=", "!=": "=="}
ARITHMETIC_TWINS = {"+": "-", "-": "+", "*": "/", "/": "*", "//": "*",
                    "+=": "-=", "-=": "+=", "*=": "/=", "/=": "*="}
DROPPABLE = (ast.Assign, ast.AugAssign, ast.AnnAssign, ast.Expr, ast.Return, ast.Raise, ast.Continue, ast.Break)
OPERAND_ENDS = {")", "]", "}"}


def python_tokens(source):
    return [token for token in tokenize.generate_tokens(io.StringIO(source).readline)
            if token.type not in (tokenize.NL, tokenize.NEWLINE, tokenize.INDENT, tokenize.DEDENT,
                                  tokenize.COMMENT, tokenize.ENDMARKER)]


def replaced(text, start, end, new):
    return text[:start] + new + text[end:]


def ends_operand(token):
    if token is None:
        return False
    if token.type == tokenize.NAME:
        return not keyword.iskeyword(token.string) or token.string in ("True", "False", "None")
    return token.type in (tokenize.NUMBER, tokenize.STRING) or token.string in OPERAND_ENDS


def comparison(text, tokens, statement):
    found = []
    for index, token in enumerate(tokens):
        start, end = token.start[1], token.end[1]
        if token.type == tokenize.OP and token.string in COMPARISON_TWINS:
            found.append(replaced(text, start, end, COMPARISON_TWINS[token.string]))
        elif token.string == "is":
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if following is not None and following.string == "not":
                found.append(replaced(text, start, following.end[1], "is"))
            else:
                found.append(replaced(text, start, end, "is not"))
        elif token.string == "not" and index + 1 < len(tokens) and tokens[index + 1].string == "in":
            found.append(replaced(text, start, tokens[index + 1].end[1], "in"))
        elif token.string == "in" and index and tokens[index - 1].string != "not":
            if isinstance(statement, ast.For) and statement.lineno == token.start[0]:
                continue
            found.append(replaced(text, start, end, "not in"))
    return found


def arithmetic(text, tokens, statement):
    found = []
    for index, token in enumerate(tokens):
        if token.type != tokenize.OP or token.string not in ARITHMETIC_TWINS:
            continue
        previous = tokens[index - 1] if index else None
        if token.string in ("+", "-", "*") and not ends_operand(previous):
            continue
        if token.string == "*" and previous is not None and previous.string in ("(", ","):
            continue
        found.append(replaced(text, token.start[1], token.end[1], ARITHMETIC_TWINS[token.string]))
    return found


def scaled(number):
    value = float(number) if any(mark in number.lower() for mark in ".e") else int(number)
    if value == 0:
        return ["1"]
    if isinstance(value, int):
        return [str(value * 10), "0"]
    return [repr(value * 10), "0.0"]


def constant(text, tokens, statement):
    found = []
    for token in tokens:
        if token.type != tokenize.NUMBER or re.search(r"[xXoObBjJ_]", token.string):
            continue
        for number in scaled(token.string):
            found.append(replaced(text, token.start[1], token.end[1], number))
    return found


def negation(text, tokens, statement):
    found = []
    for index, token in enumerate(tokens):
        if token.string in ("True", "False"):
            found.append(replaced(text, token.start[1], token.end[1], "False" if token.string == "True" else "True"))
        elif token.string in ("and", "or"):
            found.append(replaced(text, token.start[1], token.end[1], "or" if token.string == "and" else "and"))
        elif token.string == "not" and not (index and tokens[index - 1].string in ("is",)) \
                and not (index + 1 < len(tokens) and tokens[index + 1].string == "in"):
            following = tokens[index + 1] if index + 1 < len(tokens) else None
            if following is not None:
                found.append(replaced(text, token.start[1], following.start[1], ""))
    if tokens and tokens[0].string in ("if", "elif", "while") and tokens[-1].string == ":" \
            and isinstance(statement, (ast.If, ast.While)) and statement.lineno == statement.test.end_lineno:
        condition = text[tokens[1].start[1]:tokens[-1].start[1]].rstrip()
        found.append(replaced(text, tokens[1].start[1], tokens[-1].start[1], f"not ({condition})"))
    return found


def drop(text, tokens, statement):
    if statement is None or not isinstance(statement, DROPPABLE):
        return []
    if isinstance(statement, ast.AnnAssign) and statement.value is None:
        return []
    if statement.lineno != statement.end_lineno or isinstance(getattr(statement, "value", None), ast.Constant) \
            and isinstance(statement, ast.Expr):
        return []
    indent = text[:len(text) - len(text.lstrip())]
    return [indent + "pass"]


def index(text, tokens, statement):
    found = []
    for position, token in enumerate(tokens):
        if token.string != "[" or not ends_operand(tokens[position - 1] if position else None):
            continue
        depth, close = 0, None
        for later in range(position, len(tokens)):
            if tokens[later].string in "([{":
                depth += 1
            elif tokens[later].string in ")]}":
                depth -= 1
                if depth == 0:
                    close = later
                    break
            elif depth == 1 and tokens[later].string in (":", ",", "for"):
                break
        if close is None or close == position + 1:
            continue
        inner = tokens[position + 1:close]
        if len(inner) == 1 and inner[0].type == tokenize.STRING:
            continue
        found.append(text[:inner[-1].end[1]] + " + 1" + text[inner[-1].end[1]:])
    return found


PYTHON_OPERATORS = {
    "comparison": comparison,
    "arithmetic": arithmetic,
    "constant": constant,
    "negation": negation,
    "drop": drop,
    "index": index,
}


def docstring_lines(tree):
    lines = set()
    for node in ast.walk(tree):
        if isinstance(node, (ast.Module, ast.ClassDef, ast.FunctionDef, ast.AsyncFunctionDef)) and node.body:
            first = node.body[0]
            if isinstance(first, ast.Expr) and isinstance(first.value, ast.Constant) \
                    and isinstance(first.value.value, str):
                lines.update(range(first.lineno, first.end_lineno + 1))
    return lines


def owners(tree, scope=None):
    """Line -> innermost statement that carries logic on it, over the top-level definitions in scope."""
    found = {}

    def visit(node):
        for child in ast.iter_child_nodes(node):
            if not isinstance(child, ast.stmt):
                continue
            if isinstance(child, (ast.Import, ast.ImportFrom, ast.Pass, ast.Global, ast.Nonlocal)):
                continue
            if isinstance(child, (ast.FunctionDef, ast.AsyncFunctionDef, ast.ClassDef)):
                visit(child)
                continue
            body = getattr(child, "body", None)
            if body and isinstance(body, list) and isinstance(body[0], ast.stmt):
                header_end = body[0].lineno - 1
                for line in range(child.lineno, header_end + 1):
                    found.setdefault(line, child)
                visit(child)
                for extra in ("orelse", "finalbody"):
                    for statement in getattr(child, extra, []) or []:
                        visit_one(statement)
                for handler in getattr(child, "handlers", []) or []:
                    found.setdefault(handler.lineno, handler)
                    for statement in handler.body:
                        visit_one(statement)
                continue
            for line in range(child.lineno, child.end_lineno + 1):
                found[line] = child

    def visit_one(statement):
        holder = ast.Module(body=[statement], type_ignores=[])
        visit(holder)

    if scope is None:
        visit(tree)
    else:
        for node in tree.body:
            if getattr(node, "name", None) in scope:
                visit(ast.Module(body=[node], type_ignores=[]))
    return found


def python_sites(source, scope=None):
    """Line number -> {operator: [mutated line, ...]} for every logic line with at least one site."""
    tree = ast.parse(source)
    skipped = docstring_lines(tree)
    statements = owners(tree, scope)
    lines = source.splitlines()
    tokens = python_tokens(source)
    by_line = {}
    for token in tokens:
        if token.start[0] == token.end[0]:
            by_line.setdefault(token.start[0], []).append(token)
    original = ast.dump(tree)
    sites = {}
    for number, statement in sorted(statements.items(), key=lambda item: item[0]):
        text = lines[number - 1]
        line_tokens = by_line.get(number, [])
        if number in skipped or not line_tokens or "\t" in text:
            continue
        owner = statement if statement.lineno == number else None
        found = {}
        for name, operator in PYTHON_OPERATORS.items():
            mutants = []
            for mutant in operator(text, line_tokens, owner if name != "negation" else statement):
                if mutant == text or mutant in mutants:
                    continue
                changed = lines[:number - 1] + [mutant] + lines[number:]
                try:
                    mutated = ast.parse("\n".join(changed) + "\n")
                except SyntaxError:
                    continue
                if ast.dump(mutated) != original:
                    mutants.append(mutant)
            if mutants:
                found[name] = mutants
        if found:
            sites[number] = found
    return sites


# sdc operators

SDC_NUMBER = re.compile(r"(?<![\w.$*/])-?\d+(?:\.\d+)?(?![\w.])")
DERATE = re.compile(r"^(\s*set_timing_derate\b.*?\s)(\d+\.\d+)(\b.*)$")


def balance(text):
    return text.count("{") - text.count("}"), text.count("[") - text.count("]")


def balanced(text):
    return balance(text) == (0, 0)


def sdc_constant(text):
    found = []
    for match in SDC_NUMBER.finditer(text):
        number = match.group(0)
        if number.startswith("-"):
            continue
        for value in scaled(number):
            found.append(text[:match.start()] + value + text[match.end():])
    return found


def sdc_derate(text):
    match = DERATE.match(text)
    if not match or float(match.group(2)) == 1.0:
        return []
    return [match.group(1) + "1.00" + match.group(3)]


def sdc_drop(text):
    stripped = text.strip()
    if not balanced(stripped) or stripped.endswith(("{", "\\")) or stripped.startswith("}"):
        return []
    return [""]


def sdc_negation(text):
    match = re.match(r"^(\s*(?:if|elseif|\} elseif)\s*)\{(.*)\}(\s*\{\s*)$", text)
    if not match:
        return []
    return [f"{match.group(1)}{{!({match.group(2)})}}{match.group(3)}"]


def sdc_membership(text):
    found = []
    for match in re.finditer(r"(?<=\s)(ni|in)(?=\s)", text):
        found.append(text[:match.start()] + ("in" if match.group(1) == "ni" else "ni") + text[match.end():])
    return found


def sdc_arithmetic(text):
    found = []
    for match in re.finditer(r"\bexpr\b", text):
        for operator in re.finditer(r"(?<=\s)([-+*/])(?=\s)", text[match.end():]):
            start = match.end() + operator.start()
            twin = ARITHMETIC_TWINS[operator.group(1)]
            found.append(text[:start] + twin + text[start + 1:])
    for match in re.finditer(r"\b(min|max)\(", text):
        found.append(text[:match.start()] + ("max" if match.group(1) == "min" else "min") + text[match.end() - 1:])
    return found


SDC_OPERATORS = {
    "constant": sdc_constant,
    "derate": sdc_derate,
    "drop": sdc_drop,
    "negation": sdc_negation,
    "membership": sdc_membership,
    "arithmetic": sdc_arithmetic,
}


def sdc_sites(source):
    sites = {}
    for number, text in enumerate(source.splitlines(), 1):
        stripped = text.strip()
        if not stripped or stripped.startswith("#") or stripped in ("}", "} else {") or "\t" in text:
            continue
        found = {}
        for name, operator in SDC_OPERATORS.items():
            mutants = []
            for mutant in operator(text):
                if mutant != text and mutant not in mutants and balance(mutant) == balance(text):
                    mutants.append(mutant)
            if mutants:
                found[name] = mutants
        if found:
            sites[number] = found
    return sites


def sites_of(path, source, scope=None):
    if path.endswith(".sdc"):
        return sdc_sites(source)
    return python_sites(source, scope)
